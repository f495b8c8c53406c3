import pytest

VARIANTS = {
    "specified": {},
    "shared-extras": {"single_owner": False},
    "no-lookahead": {"lookahead": False},
}


def pytest_addoption(parser):
    parser.addoption("--allocator-variant", default="specified", choices=sorted(VARIANTS),
                     help="swap one allocation rule to check that the tests catch it")


@pytest.fixture
def router_options(request):
    return dict(VARIANTS[request.config.getoption("--allocator-variant")])
