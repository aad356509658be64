#!/usr/bin/env python3
"""Clock and idle-power report of the final database, written as reStructuredText."""

import argparse
import os
import re
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_REGIONS = ["common", "0", "1", "2", "3"]
REGIONS = CORE_REGIONS + ["clk_fab", "clk_stage"]
TARGETS = {"insertion": 350.0, "skew": 80.0, "gate": 150.0, "transition": 45.0, "port": 30.0, "idle": 20.0, "slvt": 28.0}
NUMBER = r"(\d+(?:\.\d+)?)"


class InputError(Exception):
    pass


def resolve(path):
    if not os.path.isabs(path):
        path = os.path.join(ROOT, path)
    return os.path.realpath(path)


def read_lines(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what}: no file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.strip() for line in lines):
        raise InputError(f"{what}: {path} is empty")
    return lines


def one_match(lines, pattern, what, description):
    found = [match for match in (re.match(pattern, line) for line in lines) if match]
    if len(found) != 1:
        raise InputError(f"{what}: {len(found)} lines for {description}, not 1")
    return found[0]


def judge(value, limit, word, what, description):
    state = "MISS" if value > limit else "met"
    if word != state:
        raise InputError(f"{what}: {description} reads {word} for {value:g} against {limit:g}")
    return state == "met"


def near(printed, computed, tolerance, what, description):
    if abs(printed - computed) > tolerance:
        raise InputError(f"{what}: {description} reads {printed:g}, but its own figures give {computed:.2f}")


def target(match, group, key, what):
    if float(match.group(group)) != TARGETS[key]:
        raise InputError(f"{what}: the {key} target reads {match.group(group)}, not {TARGETS[key]:g}")


# Clock report
def parse_clock_report(path, corner, spef):
    what = f"{corner} clock report {path}"
    lines = read_lines(path, what)
    title = one_match(lines, r"^Clock report, (\w+) corner, (.+ UTC)$", what, "the title")
    if title.group(1) != corner:
        raise InputError(f"{what}: written at the {title.group(1)} corner, not the {corner} one")
    report = {"path": path, "date": title.group(2)}
    report["database"] = one_match(lines, r"^Database: (\S+)", what, "the database").group(1)
    parasitics = one_match(lines, r"^Parasitics: (.+)$", what, "the parasitics").group(1)
    extracted = re.match(r"^extracted \((\S+)\)$", parasitics)
    if not extracted:
        raise InputError(f"{what}: the parasitics are '{parasitics}', not a SPEF of the routed database")
    report["spef"] = extracted.group(1)
    if spef and resolve(report["spef"]) != resolve(spef):
        raise InputError(f"{what}: read the SPEF {report['spef']}, not {spef}")
    one_match(lines, r"^region\s+flops\s+srams\s+min ps\s+max ps\s+mean ps\s+skew\s+max tran\s+insertion\s+transition$",
              what, "the table heading")

    # Regions
    rows = {}
    row_pattern = r"^(\S+)\s+(\d+)\s+(\d+)" + (r"\s+" + NUMBER) * 5 + r"\s+(met|MISS|-)\s+(met|MISS)$"
    for region in REGIONS:
        if any(line == f"{region}: no sinks" for line in lines):
            raise InputError(f"{what}: region {region} has no sinks")
        found = [match for match in (re.match(row_pattern, line) for line in lines) if match and match.group(1) == region]
        if len(found) != 1:
            raise InputError(f"{what}: {len(found)} table rows for region {region}, not 1")
        match = found[0]
        row = {"flops": int(match.group(2)), "srams": int(match.group(3)), "min": float(match.group(4)),
               "max": float(match.group(5)), "mean": float(match.group(6)), "skew": float(match.group(7)),
               "transition": float(match.group(8))}
        if row["flops"] + row["srams"] == 0:
            raise InputError(f"{what}: region {region} counts no sinks")
        if not row["min"] <= row["mean"] <= row["max"]:
            raise InputError(f"{what}: region {region} has its mean outside its range")
        near(row["skew"], row["max"] - row["min"], 0.11, what, f"the skew of region {region}")
        if region in CORE_REGIONS:
            row["insertion_met"] = judge(row["max"], TARGETS["insertion"], match.group(9), what, f"the insertion of region {region}")
        elif match.group(9) != "-":
            raise InputError(f"{what}: region {region} is judged on insertion")
        row["transition_met"] = judge(row["transition"], TARGETS["transition"], match.group(10), what,
                                      f"the transition of region {region}")
        rows[region] = row
    report["rows"] = rows
    core = [rows[region] for region in CORE_REGIONS]

    # Across all regions
    skew = one_match(lines, rf"^clk_core skew across all regions: {NUMBER} ps \(target (\d+)\): (met|MISS)$",
                     what, "the skew across all regions")
    target(skew, 2, "skew", what)
    report["skew"] = float(skew.group(1))
    report["skew_met"] = judge(report["skew"], TARGETS["skew"], skew.group(3), what, "the skew across all regions")
    near(report["skew"], max(r["max"] for r in core) - min(r["min"] for r in core), 0.11, what, "the skew across all regions")
    mean = one_match(lines, rf"^clk_core mean arrival: {NUMBER} ps$", what, "the mean arrival")
    report["mean"] = float(mean.group(1))
    sinks = sum(r["flops"] + r["srams"] for r in core)
    near(report["mean"], sum(r["mean"] * (r["flops"] + r["srams"]) for r in core) / sinks, 0.11, what, "the mean arrival")

    # Regional gates
    report["gates"] = {}
    for index in range(4):
        gate = one_match(lines, rf"^regional gate {index} clock arrival: {NUMBER} ps \(target (\d+)\): (met|MISS)$",
                         what, f"regional gate {index}")
        target(gate, 2, "gate", what)
        value = float(gate.group(1))
        report["gates"][index] = (value, judge(value, TARGETS["gate"], gate.group(3), what, f"regional gate {index}"))

    # Port registers
    report["ports"] = {}
    for region in CORE_REGIONS:
        port = one_match(lines, rf"^region {re.escape(region)}\s+(\d+) port registers, worst arrival off the mean: "
                         rf"{NUMBER} ps \(target (\d+)\): (met|MISS)$", what, f"the port registers of region {region}")
        target(port, 3, "port", what)
        count = int(port.group(1))
        value = float(port.group(2))
        if count == 0:
            raise InputError(f"{what}: region {region} has no port registers")
        report["ports"][region] = (count, value, judge(value, TARGETS["port"], port.group(4), what,
                                                       f"the port registers of region {region}"))

    closing = one_match(lines, r"^CLOCK REPORT: (targets missed|all targets met)$", what, "the closing line")
    met = all(r["transition_met"] for r in rows.values()) and all(r["insertion_met"] for r in core) \
        and report["skew_met"] and all(g[1] for g in report["gates"].values()) and all(p[2] for p in report["ports"].values())
    if met != (closing.group(1) == "all targets met"):
        raise InputError(f"{what}: the closing line '{closing.group(1)}' disagrees with the figures")
    return report


# Idle power
def parse_idle_power(path):
    what = f"idle-power output {path}"
    lines = read_lines(path, what)
    summary = one_match(
        lines,
        r"^IDLE_POWER (PASS|FAIL)(?: \((.*)\))? idle over full-load standard-cell power"
        rf" at SS {NUMBER} V {NUMBER} C {NUMBER}% \({NUMBER} of {NUMBER} mW\),"
        rf" at TT {NUMBER} V {NUMBER} C {NUMBER}% \({NUMBER} of {NUMBER} mW\), limit (\d+)%;"
        rf" full load {NUMBER} to {NUMBER} ns, idle {NUMBER} to {NUMBER} ns;"
        rf" {NUMBER}% of pins annotated; clock tree (\w+), parasitics from (\w+); (\S+)$",
        what, "the IDLE_POWER result")
    groups = summary.groups()
    power = {"path": path, "passed": groups[0] == "PASS", "reasons": (groups[1] or "").rstrip(";"),
             "limit": float(groups[12]), "windows": [float(value) for value in groups[13:17]],
             "annotated": float(groups[17]), "tree": groups[18], "parasitics": groups[19], "database": groups[20]}
    if power["limit"] != TARGETS["idle"]:
        raise InputError(f"{what}: the limit reads {groups[12]}%, not {TARGETS['idle']:g}%")
    for offset, corner in ((2, "SS"), (7, "TT")):
        voltage, temperature, ratio, idle, full = (float(value) for value in groups[offset:offset + 5])
        if full <= 0 or idle <= 0:
            raise InputError(f"{what}: no power at {corner} ({idle:g} of {full:g} mW)")
        near(ratio, 100 * idle / full, 0.06, what, f"the {corner} ratio")
        power[corner] = {"voltage": voltage, "temperature": temperature, "ratio": ratio, "idle": idle, "full": full}

        # The summary is rounded, so the figures are taken back to the POWER lines.
        for window, figure in (("idle", idle), ("full_load", full)):
            line = one_match(lines, rf"^POWER {corner} {window} standard_mw {NUMBER} ", what, f"POWER {corner} {window}")
            near(figure, float(line.group(1)), 0.006, what, f"the {corner} {window} power")
    if power["SS"]["temperature"] != 100:
        raise InputError(f"{what}: SS is at {power['SS']['temperature']:g} C, not 100 C")
    full_start, full_end, idle_start, idle_end = power["windows"]
    if not (full_start < full_end and idle_start < idle_end):
        raise InputError(f"{what}: a measurement window is empty")
    if power["tree"] != "built" or power["parasitics"] != "extracted":
        raise InputError(f"{what}: measured with clock tree {power['tree']} and parasitics from {power['parasitics']}")
    over = any(power[corner]["ratio"] > power["limit"] for corner in ("SS", "TT"))
    if power["passed"] == bool(over or power["reasons"]):
        raise InputError(f"{what}: the verdict {groups[0]} disagrees with the figures")
    return power


# SLVT share
def parse_slvt(path):
    what = f"SLVT output {path}"
    lines = read_lines(path, what)
    match = one_match(
        lines,
        rf"^SLVT_SHARE (PASS|FAIL) {NUMBER}% SLVT, (\d+) of (\d+) standard cells \(RVT (\d+), LVT (\d+)\), limit (\d+)%;"
        r" (\d+) tap, fill and decap cells not counted; (\S+)$",
        what, "the SLVT_SHARE result")
    share = float(match.group(2))
    slvt, cells, rvt, lvt = (int(match.group(index)) for index in range(3, 7))
    if cells == 0 or rvt + lvt + slvt > cells:
        raise InputError(f"{what}: the counts do not add up")
    near(share, 100.0 * slvt / cells, 0.006, what, "the share")
    if float(match.group(7)) != TARGETS["slvt"]:
        raise InputError(f"{what}: the limit reads {match.group(7)}%, not {TARGETS['slvt']:g}%")
    if (match.group(1) == "PASS") != (share <= TARGETS["slvt"]):
        raise InputError(f"{what}: the verdict {match.group(1)} disagrees with the share")
    return {"path": path, "share": share, "slvt": slvt, "cells": cells, "rvt": rvt, "lvt": lvt, "database": match.group(9)}


# Build identity
def commit_of(output):
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short=7", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"], check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"git: no commit found ({error})")
    if not re.fullmatch(r"[0-9a-f]{7,}", commit):
        raise InputError(f"git: no commit found ({commit})")
    own = os.path.relpath(resolve(output), ROOT)
    changed = [line[3:] for line in status if line[3:] != own]
    return commit, changed


# Document
def table(heading, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def state(met):
    return "met" if met else "missed"


# A failed idle-power run counts as missed at both corners, whatever its ratio.
def idle_met(power, corner):
    return power["passed"] and power[corner]["ratio"] <= TARGETS["idle"]


def ps(value):
    return f"{value:.1f}"


def document(run, commit, changed, slow, typical, power, slvt):
    rows = slow["rows"]
    core = [rows[region] for region in CORE_REGIONS]
    sram_note = lambda row: "estimate" if row["srams"] else ""
    core_note = "estimate" if any(r["srams"] for r in core) else ""
    build = f"commit ``{commit}``"
    if changed:
        build += f" with uncommitted changes to {len(changed)} tracked files ({', '.join(sorted(changed)[:6])}"
        build += ", and others)" if len(changed) > 6 else ")"
    opening = (f"These are the clock and idle-power figures of ``herkimer_sm`` from run ``{run}``, built from "
               f"{build}. They were measured on the final database ``{slow['database']}`` with the parasitics "
               f"of ``{slow['spef']}``, extracted from the routed design. The slow-corner clock report is dated "
               f"{slow['date']} and the typical-corner one {typical['date']}.")
    text = [
        ".. Generated by scripts/clock_power_report.py (make handoff-report) from the clock report,",
        "   the idle-power script and the SLVT script of the final database. Do not edit.",
        "",
        "Herkimer-SM clock and idle-power report",
        "=======================================",
        "",
        *textwrap.wrap(opening, 100, break_on_hyphens=False),
        "",
        "Clock figures are at SS (0.63 V, 100 C) with 5% OCV, apart from the sink transition at TT, which is",
        "the corner at which sign-off reads the clock-pin transition. The targets are the specification's.",
        "The fakeram Liberty has a typical view only, so at SS the SRAM pins take their load and",
        "transitions from that view. Every figure that rests on them is marked as an estimate.",
        "",
        "Summary",
        "-------",
        "",
    ]
    worst_core = max(core, key=lambda r: r["max"])
    worst_transition = max(rows[region]["transition"] for region in REGIONS)
    worst_typical = max(typical["rows"][region]["transition"] for region in REGIONS)
    gates = [value for value, _ in slow["gates"].values()]
    worst_port = max(value for _, value, _ in slow["ports"].values())
    ss_power = power["SS"]
    tt_power = power["TT"]
    text += table(
        ["Target", "Limit", "Measured", "State", "Note"],
        [
            ["clk_core insertion, every flop and SRAM", "350 ps", f"{ps(min(r['min'] for r in core))} to {ps(worst_core['max'])} ps",
             state(all(r["insertion_met"] for r in core)), core_note],
            ["skew across all regions", "80 ps", f"{ps(slow['skew'])} ps", state(slow["skew_met"]), core_note],
            ["regional gate clock arrival", "150 ps", f"{ps(min(gates))} to {ps(max(gates))} ps",
             state(all(met for _, met in slow["gates"].values())), ""],
            ["sink transition at SS", "45 ps", f"{ps(worst_transition)} ps",
             state(all(rows[region]["transition_met"] for region in REGIONS)), core_note],
            ["sink transition at TT", "45 ps", f"{ps(worst_typical)} ps",
             state(all(typical["rows"][region]["transition_met"] for region in REGIONS)), ""],
            ["port registers from the mean arrival", "30 ps", f"{ps(worst_port)} ps",
             state(all(met for _, _, met in slow["ports"].values())), core_note],
            ["idle standard-cell power at SS 100 C", "20% of full load", f"{ss_power['ratio']:.1f}%",
             state(idle_met(power, "SS")), "estimate"],
            ["idle standard-cell power at TT", "20% of full load", f"{tt_power['ratio']:.1f}%",
             state(idle_met(power, "TT")), ""],
            ["SLVT cells", "28%", f"{slvt['share']:.2f}%", state(slvt["share"] <= TARGETS["slvt"]), ""],
        ])

    # Insertion and skew
    text += [
        "Insertion delay and skew",
        "------------------------",
        "",
        "Insertion delay is the clock arrival at every flop and SRAM clock pin of the region, from the clock pin",
        "of the block. Skew is the spread of those arrivals within the region. The insertion target applies",
        "to clk_core. clk_fab and clk_stage are listed for the integration of their port paths.",
        "",
    ]
    text += table(
        ["Region", "Flops", "SRAMs", "Min ps", "Max ps", "Mean ps", "Skew ps", "Insertion", "Note"],
        [[region, f"{rows[region]['flops']:,}", rows[region]["srams"], ps(rows[region]["min"]), ps(rows[region]["max"]),
          ps(rows[region]["mean"]), ps(rows[region]["skew"]),
          state(rows[region]["insertion_met"]) if region in CORE_REGIONS else "n/a", sram_note(rows[region])]
         for region in REGIONS])
    text += [
        f"Across all five clk_core regions the skew is {ps(slow['skew'])} ps against 80 ps ({state(slow['skew_met'])}),",
        f"and the mean arrival at the clk_core sinks is {ps(slow['mean'])} ps. Both include the SRAM clock pins,",
        "so they are estimates.",
        "",
    ]

    # Transition
    text += [
        "Sink transition",
        "---------------",
        "",
        "The figure is the largest clock transition at a flop or SRAM clock pin of the region, against 45 ps.",
        "",
    ]
    text += table(
        ["Region", "SS ps", "SS", "TT ps", "TT", "Note"],
        [[region, ps(rows[region]["transition"]), state(rows[region]["transition_met"]),
          ps(typical["rows"][region]["transition"]), state(typical["rows"][region]["transition_met"]),
          "SS estimate" if rows[region]["srams"] else ""] for region in REGIONS])

    # Gates and port registers
    text += [
        "Regional gates",
        "--------------",
        "",
        "The arrival is taken at the clock pin of each regional gate, against 150 ps.",
        "",
    ]
    text += table(["Gate", "Columns", "Arrival ps", "State"],
                  [[index, f"{4 * index} to {4 * index + 3}", ps(value), state(met)]
                   for index, (value, met) in sorted(slow["gates"].items())])
    text += [
        "Port registers",
        "--------------",
        "",
        "Port registers are the first register behind each clk_core input port and the last one ahead",
        f"of each output port. The figure is the largest distance of their arrival from the mean of {ps(slow['mean'])} ps,",
        "against 30 ps. The mean includes the SRAM clock pins, so the figures are estimates.",
        "",
    ]
    text += table(["Region", "Registers", "Worst off the mean ps", "State"],
                  [[region, count, ps(value), state(met)] for region, (count, value, met) in slow["ports"].items()])

    # Idle power
    full_start, full_end, idle_start, idle_end = power["windows"]
    text += [
        "Idle power",
        "----------",
        "",
        "Standard-cell power with all regions idle is compared with that at full load, both from the",
        f"workload run on the final netlist (full load from {full_start:g} to {full_end:g} ns, all regions idle",
        f"from {idle_start:g} to {idle_end:g} ns), with {power['annotated']:g}% of the pins annotated from the",
        "simulation. SRAM power is not included. At SS the cells that the SRAM outputs drive see the",
        "transitions of the typical view, so the SS figure is an estimate.",
        "",
    ]
    text += table(
        ["Corner", "Conditions", "Idle mW", "Full load mW", "Ratio", "State", "Note"],
        [["SS", f"{ss_power['voltage']:g} V, {ss_power['temperature']:g} C", f"{ss_power['idle']:.2f}",
          f"{ss_power['full']:.2f}", f"{ss_power['ratio']:.1f}%", state(idle_met(power, "SS")), "estimate"],
         ["TT", f"{tt_power['voltage']:g} V, {tt_power['temperature']:g} C", f"{tt_power['idle']:.2f}",
          f"{tt_power['full']:.2f}", f"{tt_power['ratio']:.1f}%", state(idle_met(power, "TT")), ""]])
    if power["reasons"]:
        text += [f"The idle-power script failed ({power['reasons']}), so neither corner counts as met.", ""]

    # SLVT
    text += [
        "Threshold voltage mix",
        "---------------------",
        "",
        f"{slvt['slvt']:,} of {slvt['cells']:,} standard cells are SLVT ({slvt['share']:.2f}%, limit 28%),",
        f"{slvt['lvt']:,} are LVT and {slvt['rvt']:,} RVT. Taps, fill and decap cells are not counted.",
        "",
    ]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run in runs/")
    parser.add_argument("--clock-slow", required=True)
    parser.add_argument("--clock-typical", required=True)
    parser.add_argument("--idle-power", required=True)
    parser.add_argument("--slvt", required=True)
    parser.add_argument("--database", help="final database that every input must name and postdate")
    parser.add_argument("--spef", help="SPEF that both clock reports must have read")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    errors = []
    inputs = {}
    for key, reader in (("slow", lambda: parse_clock_report(options.clock_slow, "slow", options.spef)),
                        ("typical", lambda: parse_clock_report(options.clock_typical, "typical", options.spef)),
                        ("power", lambda: parse_idle_power(options.idle_power)),
                        ("slvt", lambda: parse_slvt(options.slvt))):
        try:
            inputs[key] = reader()
        except InputError as error:
            errors.append(str(error))
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", options.run):
        errors.append(f"the run name '{options.run}' is not a run name")

    # Every input must come from one database, and after it.
    if not errors:
        databases = {key: resolve(value["database"]) for key, value in inputs.items()}
        if options.database:
            databases["given"] = resolve(options.database)
        if len(set(databases.values())) != 1:
            errors.append("the inputs name different databases: "
                          + ", ".join(f"{key} {path}" for key, path in sorted(databases.items())))
        if resolve(inputs["slow"]["spef"]) != resolve(inputs["typical"]["spef"]):
            errors.append("the two clock reports read different SPEF files")
        if options.database:
            if not os.path.isfile(options.database):
                errors.append(f"no database {options.database}")
            else:
                built = os.path.getmtime(options.database)
                for key, value in inputs.items():
                    if os.path.getmtime(value["path"]) < built:
                        errors.append(f"{value['path']} is older than {options.database}")
                if options.spef and (not os.path.isfile(options.spef) or os.path.getmtime(options.spef) < built):
                    errors.append(f"the SPEF {options.spef} is missing or older than {options.database}")
    if not errors:
        try:
            commit, changed = commit_of(options.out)
        except InputError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"CLOCK_POWER_REPORT FAIL {error}")
        return 1

    text = document(options.run, commit, changed, inputs["slow"], inputs["typical"], inputs["power"], inputs["slvt"])
    temporary = f"{options.out}.{os.getpid()}.tmp"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(temporary, options.out)
    print(f"CLOCK_POWER_REPORT PASS {options.out} from run {options.run}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
