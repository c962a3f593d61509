#!/usr/bin/env python3
"""Write the clock controller results page from the logs of the controller simulation."""

import argparse
import re
import sys
from pathlib import Path

# probes of the bench, by controller: its multiplexer output and its deepest leaf
CONTROLLERS = (
    ("u_occ_sclk", "sclk", "u_occ_sclk output", "sclk leaf"),
    ("u_occ_cclk", "cclk", "u_occ_cclk output", "cclk leaf"),
)
PROBES = tuple(probe for controller in CONTROLLERS for probe in controller[2:])

# release 1.3 gates register clocks of the 133 MHz grade behind both controllers' multiplexers
RELEASE_1_3 = [
    "Release 1.3",
    "-----------",
    "",
    "Release 1.3 clocks registers of this grade through clock gates behind both controllers' multiplexers.",
    "After reset and four shift cycles every valid is 0, so every gate is closed in capture, and a leaf behind a gate"
    " would see no pulse.",
    "The leaf probe of each controller is therefore a free sink, a flop with no clock gate between it and its"
    " multiplexer.",
    "Run: to be run.",
]

# the switch of the test protocol that opens each window of the bench
SWITCHES = {
    "func after reset": "``rst_n`` rises in ``func``",
    "test mode, scan_en low": "``test_mode`` rises",
    "shift": "``scan_en`` rises",
    "capture in sclk": "``scan_en`` falls, ``test_dom`` 0",
    "capture in cclk": "``scan_en`` falls, ``test_dom`` 1",
    "return to func": "``test_mode`` falls",
    "func after test": "none, ``func`` runs on",
}

WINDOW = re.compile(r'^WINDOW (\d+) name="([^"]*)" tclk=(\d+)$')
PULSES = re.compile(r'^PULSES window=(\d+) name="([^"]*)" probe="([^"]*)" edges=(\d+) functional=(\d+) test=(\d+) '
                    r'high_ns=(none|[\d.]+) low_ns=(none|[\d.]+)$')
OFFSETS = re.compile(r'^offsets: sclk ([\d.]+) ns, cclk ([\d.]+) ns, controls ([\d.]+) ns after tclk rises$')
VERDICT = re.compile(r'^OCC (PASS windows (\d+) captures (\d+)|FAIL errors (\d+))$')
FAIL = re.compile(r'^FAIL (.+?): (.*) at (\d+)$')
SDF = re.compile(r'^\[sdf\] \S+ \(\w+, scope [\w.]+\): cells (\d+)/(\d+) matched .*?; IOPATH (\d+) \((\d+) applied\); '
                 r'INTERCONNECT/PORT (\d+) \((\d+) applied')
NARROWEST = re.compile(r'^narrowest high and low phases: sclk output ([\d.]+) ([\d.]+), sclk leaf ([\d.]+) ([\d.]+), '
                       r'cclk output ([\d.]+) ([\d.]+), cclk leaf ([\d.]+) ([\d.]+) ns$')
CHECKS = re.compile(r'^\[tchk\] timing checks \(report-only[^)]*\): (\d+) violation')


class Unread(Exception):
    pass


def read_inputs(path):
    if not path.is_file():
        raise Unread(f"missing file {path}")
    inputs = {"files": []}
    for line in path.read_text().splitlines():
        word, _, rest = line.partition(" ")
        if word == "commit":
            inputs["commit"] = rest
        elif word == "input":
            parts = rest.split(" ", 2)
            if len(parts) != 3:
                raise Unread(f"{path}: unread line: {line}")
            inputs["files"].append(parts)
        elif word == "corner":
            inputs["corner"] = rest
        elif word == "tolerance_ps":
            inputs["tolerance_ps"] = int(rest)
        elif word == "runs":
            inputs["runs"] = rest.split()
        else:
            raise Unread(f"{path}: unread line: {line}")
    for key in ("commit", "corner", "tolerance_ps", "runs"):
        if key not in inputs:
            raise Unread(f"{path}: no {key} line")
    if not inputs["files"]:
        raise Unread(f"{path}: no input lines")
    return inputs


def read_log(path, spec, with_sdf):
    if not path.is_file():
        raise Unread(f"missing log {path}")
    run = {"windows": {}, "pulses": {}, "fails": [], "sdf": None, "checks": 0, "verdict": None}
    for line in path.read_text(errors="replace").splitlines():
        if match := WINDOW.match(line):
            index = int(match[1])
            run["windows"][index] = (match[2], int(match[3]))
        elif line.startswith("PULSES"):
            match = PULSES.match(line)
            if not match:
                raise Unread(f"{path}: unread line: {line}")
            key = (int(match[1]), match[3])
            run["pulses"][key] = {"name": match[2], "edges": int(match[4]), "functional": int(match[5]),
                                  "test": int(match[6]), "high": match[7], "low": match[8]}
        elif match := OFFSETS.match(line):
            run["offsets"] = (float(match[1]), float(match[2]), float(match[3]))
        elif match := NARROWEST.match(line):
            values = match.groups()
            run["narrowest"] = {probe: (values[2 * number], values[2 * number + 1]) for number, probe in enumerate(PROBES)}
        elif match := VERDICT.match(line):
            run["verdict"] = "pass" if match[1].startswith("PASS") else "fail"
            run["errors"] = 0 if run["verdict"] == "pass" else int(match[4])
        elif match := FAIL.match(line):
            run["fails"].append((match[1], match[2], int(match[3])))
        elif line.startswith("[sdf]"):
            match = SDF.match(line)
            if not match:
                raise Unread(f"{path}: unread line: {line[:120]}")
            run["sdf"] = tuple(int(value) for value in match.groups())
        elif line.startswith("[tchk]"):
            match = CHECKS.match(line)
            if not match:
                raise Unread(f"{path}: unread line: {line}")
            run["checks"] = int(match[1])
    if run["verdict"] is None:
        raise Unread(f"{path}: no OCC PASS or OCC FAIL line")
    for key, line in (("offsets", "offsets"), ("narrowest", "narrowest phases")):
        if key not in run:
            raise Unread(f"{path}: no {line} line")
    sclk_ps, cclk_ps, control_ns = (int(value) for value in spec.split(":"))
    if run["offsets"] != (sclk_ps / 1000, cclk_ps / 1000, float(control_ns)):
        raise Unread(f"{path}: offsets {run['offsets']} are not those of run {spec}")
    if with_sdf and run["sdf"] is None:
        raise Unread(f"{path}: no SDF annotation line, though the inputs list an SDF file")
    if not run["windows"] or sorted(run["windows"]) != list(range(len(run["windows"]))):
        raise Unread(f"{path}: windows {sorted(run['windows'])} are not numbered from 0")
    for index, (name, _) in run["windows"].items():
        if name not in SWITCHES:
            raise Unread(f"{path}: unknown window {name!r}")
        for probe in PROBES:
            pulses = run["pulses"].get((index, probe))
            if pulses is None:
                raise Unread(f"{path}: no PULSES line of window {index} at {probe}")
            if pulses["name"] != name:
                raise Unread(f"{path}: window {index} is {name!r} and {pulses['name']!r}")
    if len(run["pulses"]) != len(run["windows"]) * len(PROBES):
        raise Unread(f"{path}: PULSES lines of windows that no WINDOW line opens")
    return run


def phase(values):
    numbers = [float(value) for value in values if value != "none"]
    return f"{min(numbers):.3f}" if numbers else "none"


def counts(values):
    return ", ".join(str(value) for value in values)


def spread(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def windows_named(run, *names):
    return [index for index, (name, _) in sorted(run["windows"].items()) if name in names]


# what each corner's SDF file holds, as make occ-final writes it
CORNER_DELAYS = {
    "slow": "the slow corner's cells (1.08 V, 125 C) and the parasitics extracted by the router",
    "fast": "the fast corner's cells (1.32 V, -40 C) and sign-off's parasitics at minimum RC",
}


def same_of(sets, key, what):
    values = {corner: inputs[key] for corner, (inputs, _) in sets.items()}
    if len(set(map(str, values.values()))) != 1:
        raise Unread(f"the corners differ in {what}: {values}")
    return next(iter(values.values()))


def sclk_period_of(folder, given_ns):
    """The sclk period that the logs of one corner name, which must be the one given; logs without it ran at 7.5 ns."""
    for log in sorted(folder.glob("sim_*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("periods: sclk "):
                logged = float(line.split()[2])
                if abs(logged - given_ns) > 0.0005:
                    raise Unread(f"{log}: sclk period {logged:.3f} ns, the page is for {given_ns:.3f} ns")
                break
        else:
            if abs(given_ns - 7.5) > 0.0005:
                raise Unread(f"{log}: no periods line, so its sclk period is 7.5 ns, not {given_ns:.3f} ns")


def page(sets, run_name, layout_commit, sclk_period_ns=7.5, title="Clock controller results"):
    corners = list(sets)
    bench_commit = same_of(sets, "commit", "the bench commit")
    tolerance_ps = same_of(sets, "tolerance_ps", "the tolerance")
    same_of(sets, "runs", "the runs")
    first_runs = next(iter(sets.values()))[1]
    lines = [
        f".. Generated by scripts/controller_results.py from the logs of make occ-final; make controller-results rewrites it.",
        "",
        title,
        "=" * len(title),
        "",
        "The two clock controllers, ``u_occ_sclk`` and ``u_occ_cclk``, run in the netlist test of the clock controllers"
        " on the routed top.",
        "The test protocol, the windows and the pass criteria are those of the specification's Netlist tests section,"
        " under Clock controllers.",
        f"The figures are from run {run_name}, which simulates the layout of commit {layout_commit} with the bench of"
        f" commit {bench_commit}.",
        f"Every run is made at each of {len(corners)} corners, {' and '.join(corners)}, each with its own SDF file.",
        "",
        "Each run moves the phases of ``sclk`` and ``cclk`` against ``tclk`` and the moment at which the test controls"
        " change after ``tclk`` rises.",
        "Each controller is watched at two probes, the output of its clock multiplexer and the clock pin of the"
        " deepest flop of its tree, the leaf.",
        f"A high phase counts as a pulse when it is within {tolerance_ps} ps of {sclk_period_ns / 2:g} ns (``sclk``),"
        " 5.0 ns (``cclk``) or 20.0 ns (``tclk``).",
        "Any other high phase, and any low phase shorter than the domain's functional half period by more than that,"
        " fails the run.",
        "",
        "Summary",
        "-------",
        "",
        "The narrowest phases at each probe and corner, over all runs, from two ``tclk`` cycles after reset.",
        "",
    ]
    rows = []
    for corner, (_, runs) in sets.items():
        passed = sum(run["verdict"] == "pass" for _, run in runs)
        for controller, domain, output, leaf in CONTROLLERS:
            for probe, label in ((output, "output"), (leaf, "leaf")):
                rows.append([corner, f"``{controller}`` {label}",
                             phase(run["narrowest"][probe][0] for _, run in runs),
                             phase(run["narrowest"][probe][1] for _, run in runs),
                             f"{passed} of {len(runs)}"])
    lines += table(["corner", "probe", "narrowest high (ns)", "narrowest low (ns)", "runs passed"], rows)

    lines += ["Inputs", "------", ""]
    rows = [[corner, f"``{name}``", digest, time] for corner, (inputs, _) in sets.items()
            for name, digest, time in inputs["files"]]
    lines += table(["corner", "file", "MD5, first 8 digits", "written (UTC)"], rows)
    for corner, (inputs, runs) in sets.items():
        if not any(name.endswith(".sdf") for name, _, _ in inputs["files"]):
            lines += [f"At {corner} no SDF file was given: the cells have no delay.", ""]
            continue
        first = runs[0][1]["sdf"]
        same = all(run["sdf"] == first for _, run in runs)
        lines += [
            f"The SDF file of the {corner} corner holds the delays of the routed top with"
            f" {CORNER_DELAYS.get(corner, 'the delays of that corner')}, and the clock trees propagated.",
            f"At {corner} the simulator matched {first[0]:,} of {first[1]:,} cells and applied {first[3]:,} of"
            f" {first[2]:,} cell delays and {first[5]:,} of {first[4]:,} wire delays"
            + (", the same in every run." if same else " in the first run; the runs differ."),
            "",
        ]
    lines += [
        "Each SDF file is written in ``func``, and the arcs that ``func`` holds constant, those of ``tclk`` among them,"
        " are worked out apart, so the ``tclk`` paths carry their delays.",
        "",
    ]

    lines += ["Runs", "----", ""]
    rows = []
    for corner, (_, runs) in sets.items():
        for number, (spec, run) in enumerate(runs, 1):
            sclk_ns, cclk_ns, control_ns = run["offsets"]
            rows.append([corner, str(number), f"{sclk_ns:.3f}", f"{cclk_ns:.3f}", f"{control_ns:.0f}",
                         str(len(run["windows"])), run["verdict"].upper(), str(run["errors"]), str(run["checks"])])
    lines += table(["corner", "run", "``sclk`` offset (ns)", "``cclk`` offset (ns)", "control delay (ns)", "windows",
                    "verdict", "errors", "timing-check reports"], rows)
    lines += [
        "The simulator's timing checks only report; the bench does not judge them.",
        "",
    ]

    for controller, domain, output, leaf in CONTROLLERS:
        other = "cclk" if domain == "sclk" else "sclk"
        lines += [f"``{controller}``", "-" * (len(controller) + 4), ""]
        lines += [
            f"Pulses at each probe of ``{controller}`` in every run at each corner.",
            f"Captures in ``{domain}`` must give two functional pulses each, and captures in ``{other}`` none.",
            "Each shift must give one test pulse for every ``tclk`` pulse and no functional pulse.",
            "The narrowest phases are taken over the whole run, from two ``tclk`` cycles after reset.",
            "",
        ]
        rows = []
        for corner, (_, runs) in sets.items():
            for number, (spec, run) in enumerate(runs, 1):
                own = windows_named(run, f"capture in {domain}")
                foreign = windows_named(run, f"capture in {other}")
                shifts = windows_named(run, "shift")
                tclk = [run["windows"][index][1] for index in shifts]
                for probe, label in ((output, "output"), (leaf, "leaf")):
                    high, low = run["narrowest"][probe]
                    fails = [fail for fail in run["fails"] if fail[0] == probe]
                    rows.append([
                        corner, str(number), label,
                        counts(run["pulses"][(index, probe)]["functional"] for index in own),
                        counts(run["pulses"][(index, probe)]["functional"] for index in foreign),
                        counts(run["pulses"][(index, probe)]["test"] for index in shifts),
                        counts(tclk),
                        counts(run["pulses"][(index, probe)]["functional"] for index in shifts),
                        high, low,
                        "pass" if not fails else f"FAIL ({len(fails)})",
                    ])
        lines += table(["corner", "run", "probe", f"pulses per ``{domain}`` capture", f"pulses in ``{other}`` captures",
                        "test pulses per shift", "``tclk`` pulses per shift", "functional pulses in shift",
                        "narrowest high (ns)", "narrowest low (ns)", "verdict (errors)"], rows)

        lines += [
            f"The table below gives, for each mode switch of ``{controller}`` over all {len(first_runs)} runs of each"
            " corner, the pulses of the window that the switch opens and the narrowest phases of that window.",
            "A range of pulses shows where the runs differ.",
            "A low phase that ends in the window counts in it.",
            "",
        ]
        rows = []
        for corner, (_, runs) in sets.items():
            first = runs[0][1]
            for index in sorted(first["windows"]):
                name = first["windows"][index][0]
                for probe, label in ((output, "output"), (leaf, "leaf")):
                    seen = []
                    for spec, run in runs:
                        if run["windows"].get(index, (None,))[0] != name:
                            raise Unread(f"{corner} run {spec}: window {index} is not {name!r} as in the first run")
                        seen.append(run["pulses"][(index, probe)])
                    rows.append([corner, f"{index + 1}, {name}", SWITCHES[name], label,
                                 spread([pulses["functional"] for pulses in seen]),
                                 spread([pulses["test"] for pulses in seen]),
                                 phase(pulses["high"] for pulses in seen),
                                 phase(pulses["low"] for pulses in seen)])
        lines += table(["corner", "window", "opened by", "probe", "functional pulses", "test pulses",
                        "narrowest high (ns)", "narrowest low (ns)"], rows)

    lines += ["Failures", "--------", ""]
    messages = {}
    for corner, (_, runs) in sets.items():
        for number, (_, run) in enumerate(runs, 1):
            for probe, message, time_ps in run["fails"]:
                text = re.sub(r" at \d+$", "", message)
                messages.setdefault((corner, probe, text), []).append(number)
    if not messages:
        lines += ["No run at any corner reports a failure.", ""]
    else:
        lines += ["Each failure message of the bench, with the corner and the runs that print it.", ""]
        rows = [[corner, f"``{probe}``", text, counts(sorted(set(numbers)))]
                for (corner, probe, text), numbers in messages.items()]
        lines += table(["corner", "probe", "message", "runs"], rows)
    if sclk_period_ns == 7.5:
        lines += ["", *RELEASE_1_3]
    return "\n".join(lines).rstrip() + "\n"


def read_corner(folder, corner):
    inputs = read_inputs(folder / "inputs.txt")
    if inputs["corner"] != corner:
        raise Unread(f"{folder / 'inputs.txt'}: corner {inputs['corner']}, expected {corner}")
    with_sdf = any(name.endswith(".sdf") for name, _, _ in inputs["files"])
    runs = []
    for spec in inputs["runs"]:
        sclk_ps, cclk_ps, control_ns = spec.split(":")
        log = folder / f"sim_{sclk_ps}_{cclk_ps}_{control_ns}.log"
        runs.append((spec, read_log(log, spec, with_sdf)))
    return inputs, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=Path, help="folder of the controller simulation, a folder a corner")
    parser.add_argument("--corners", required=True, nargs="+", help="corners whose logs the page must give")
    parser.add_argument("--run", required=True, help="name of the run that the page reports")
    parser.add_argument("--layout-commit", required=True, help="commit of the flow that made the layout")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--sclk-period-ns", type=float, default=7.5, help="the sclk period that every log must name")
    parser.add_argument("--title", default="Clock controller results")
    arguments = parser.parse_args()
    if not arguments.run or not arguments.layout_commit:
        print("FAIL controller results: the run and the layout commit must be named", file=sys.stderr)
        return 1
    try:
        sets = {}
        for corner in arguments.corners:
            folder = arguments.logs / corner
            if not folder.is_dir():
                raise Unread(f"{arguments.logs}: no logs of the {corner} corner")
            sets[corner] = read_corner(folder, corner)
            sclk_period_of(folder, arguments.sclk_period_ns)
        text = page(sets, arguments.run, arguments.layout_commit, arguments.sclk_period_ns, arguments.title)
    except (Unread, ValueError) as error:
        print(f"FAIL controller results: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text(text)
    for corner, (_, runs) in sets.items():
        verdicts = [run["verdict"] for _, run in runs]
        print(f"controller results {corner}: {len(runs)} runs, {verdicts.count('pass')} pass")
    print(f"controller results: written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
