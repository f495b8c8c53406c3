include = ["signoff/router.limits.toml", "signoff/router_common.toml"]
design = "designs/router.json"

[files]
synth = "build/router/1_synth.v"
def = "build/router/6_final.def"
gds = "build/router/6_final.gds"

# The abstract that the cluster and chip integration were given (release 1.1):
# every build must give it again (specification, Floorplan)
[[rebuilt]]
committed = "flow/router/zrtr_router.lef"
built = "build/router/zrtr_router.lef"
