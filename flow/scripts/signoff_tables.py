#!/usr/bin/env python3
# Clock and power tables of the integration notes, from the cluster's sign-off report

import argparse
import json
import re
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        raise SystemExit(f"signoff-tables FAIL: {name} is not in the report")
    return value


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    raise SystemExit(f"signoff-tables FAIL: item {check}:{name} is not in the report")


def bumps(sources):
    # Points on one or two neighbouring straps, 4 um apart along them, form one bump pad
    groups = []
    for _, x, y in sources:
        joined = [group for group in groups
                  if any(abs(x - other_x) <= 11 and abs(y - other_y) <= 5 for other_x, other_y in group)]
        merged = [(x, y)]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    centres = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) for group in groups]
    rows = {}
    for x, y in centres:
        rows.setdefault(round(y), []).append(x)
    spans = [(max(row) - min(row), len(row) - 1) for row in rows.values() if len(row) > 1]
    return len(centres), len(rows), sum(span for span, _ in spans) / sum(count for _, count in spans)


def settings_value(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        raise SystemExit(f"signoff-tables FAIL: {name} is not set in the cluster settings")
    return float(match.group(1))


def run_name(report, path):
    stamp = datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    layout = next((digest[:8] for name, digest in report["inputs"].items() if name.endswith("6_final.def")), "unknown")
    return f"sign-off report of {stamp}, verdict {report['verdict']}, layout ``6_final.def`` {layout}"


def clock_rows(report):
    rows = []
    for clock in ("clk", "apb_pclk"):
        arrivals = [figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1000 for corner in ("SS", "TT", "FF")]
        rows.append([f"``{clock}`` insertion delay (mean arrival at the top's registers)",
                     " / ".join(f"{value:.0f}" for value in arrivals) + " ps"])
    rows.append(["``clk`` skew at the top's registers", f"{figure(report, 'clock_skew_ns') * 1000:.1f} ps"])
    rows.append(["worst clock slew (TT)", f"{figure(report, 'clock_slew_ps'):.1f} ps"])
    return rows


def power_rows(report, router_report, sources, settings, router_limits):
    power = figure(report, "power_mw")
    drop_pct = figure(report, "ir_drop_pct")
    supply = figure(report, "ir_drop_mv") / drop_pct * 100 / 1000
    current = power / supply
    rows = [
        ["cluster power (workload, TT)", f"{power:.1f} mW"],
        ["supply (TT)", f"{supply:.2f} V"],
        ["current per rail", f"{current:.0f} mA"],
    ]
    for rail in ("VDD", "VSS"):
        count, bump_rows, pitch = bumps(sources[rail])
        rows.append([f"{rail} bumps", f"{count} in {bump_rows} rows, about {pitch:.0f} um apart along a row, "
                     f"{current / count:.1f} mA each"])
    width = settings_value(settings, "mesh_strap_width")
    spacing = settings_value(settings, "mesh_strap_spacing")
    pitch = settings_value(settings, "mesh_strap_pitch")
    rows.append(["M8 and M9 straps", f"{width:g} um wide, {spacing:g} um between VDD and VSS, "
                 f"{pitch:g} um pitch for each rail"])
    for rail in ("VDD", "VSS"):
        text = item_text(report, "ir", f"drop/{rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)", text)
        if not match:
            raise SystemExit(f"signoff-tables FAIL: cannot read the drop of {rail}: {text}")
        drop, limit, millivolts, place = match.groups()
        rows.append([f"static drop {rail} (limit {float(limit):g}% in the cluster)",
                     f"{float(drop):.2f}% ({float(millivolts):.1f} mV) at {place}"])

    router_power = figure(router_report, "power_mw")
    macro_power = figure(router_report, "macro_power_mw")
    added = router_limits["power"]["macro_mw"]["fakeregfile_128x64"]
    rows.append(["each router, from its own run (estimate)", f"{router_power:.1f} mW"])
    rows.append(["five queue SRAMs in it (estimate)", f"{macro_power:.1f} mW, each {macro_power / 5 - added:.2f} mW "
                 f"of its view and {added:g} mW added by the sign-off"])
    return rows


def splice(document, marker, text):
    begin = f".. begin generated {marker}"
    end = f".. end generated {marker}"
    content = Path(document).read_text()
    first, found, rest = content.partition(begin)
    _, found_end, last = rest.partition(end)
    if not found or not found_end:
        raise SystemExit(f"signoff-tables FAIL: {document} has no '{begin}' and '{end}' markers")
    Path(document).write_text(f"{first}{begin}\n\n{text}\n\n{end}{last}")


def main():
    parser = argparse.ArgumentParser(description="Clock and power tables from the cluster's sign-off report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--router-report", required=True)
    parser.add_argument("--config", required=True, help="the cluster's sign-off configuration, for its supply sources")
    parser.add_argument("--router-limits", required=True)
    parser.add_argument("--settings", required=True, help="the cluster's layout settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--into")
    arguments = parser.parse_args()

    report = json.loads(Path(arguments.report).read_text())
    router_report = json.loads(Path(arguments.router_report).read_text())
    config = tomllib.loads(Path(arguments.config).read_text())
    router_limits = tomllib.loads(Path(arguments.router_limits).read_text())
    settings = Path(arguments.settings).read_text()
    sources = config.get("power", {}).get("sources", {})
    if not sources.get("VDD") or not sources.get("VSS"):
        raise SystemExit("signoff-tables FAIL: the cluster configuration has no supply sources")

    note = (f"Generated by ``make signoff-tables`` (``flow/scripts/signoff_tables.py``) from the cluster's "
            f"{run_name(report, arguments.report)}. Do not edit by hand.")
    text = "\n\n".join([
        note,
        rst_table("Clock figures of the cluster", ["figure", "SS / TT / FF or value"], clock_rows(report)),
        rst_table("Power connection", ["figure", "value"],
                  power_rows(report, router_report, sources, settings, router_limits)),
    ])
    Path(arguments.out).write_text(text + "\n")
    if arguments.into:
        splice(arguments.into, "signoff-tables", text)
    print(text)


if __name__ == "__main__":
    sys.exit(main())
