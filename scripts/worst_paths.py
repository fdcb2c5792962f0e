#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import textwrap
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def spef_for(parasitics, corner):
    path = Path(parasitics)
    return path / f"{corner}.spef" if path.is_dir() else path


def run_session(args, corner, mode, setup, work):
    table = work / f"{corner}_{mode}.tsv"
    log = work / f"{corner}_{mode}.log"
    command = [str(ROOT / "scripts/worst_paths.tcl"), "--corner", corner, "--mode", mode,
               "--constraints", str(Path(args.constraints).resolve()), "--table", str(table)]
    if setup:
        command.append("--setup")
    if args.parasitics.startswith("estimate:"):
        kind, _, ideal = args.parasitics[len("estimate:"):].partition(":")
        command += ["--estimate", kind] + (["--ideal"] if ideal == "ideal" else []) + [str(Path(args.database).resolve())]
    else:
        command += [str(Path(args.database).resolve()), str(spef_for(args.parasitics, corner).resolve())]
    if setup and corner == "SS":
        for minimum in args.class_min:
            command[1:1] = ["--class-min", minimum]
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    print(f"{corner} {mode}: exit {status}, {time.monotonic() - started:.0f} s, see {log}")
    for line in log.read_text().splitlines():
        if line.startswith("RESULT class_margin"):
            print(line)
    return status


def read_table(path):
    rows = {"session": None, "setup": [], "hold": [], "failing": [], "missing": [], "unread": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "session":
            rows["session"] = fields[1:]
        elif fields[0] in ("setup", "hold", "failing"):
            rows[fields[0]].append(fields[1:])
        elif fields[0] == "missing":
            rows["missing"].append(fields[1])
        else:
            rows["unread"].append(line)
    return rows


def literal(text):
    return f"``{text}``"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Worst setup path by class at SS in func, and the worst hold path "
                                     "at every corner in both modes, as a reStructuredText table.")
    parser.add_argument("--database", required=True, help="routed database (.odb)")
    parser.add_argument("--parasitics", required=True,
                        help="one SPEF for every corner, a folder with SS.spef, TT.spef and FF.spef, or the flow's"
                        " estimate: estimate:placement, estimate:placement:ideal or estimate:global_route")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder with func.sdc and shift.sdc")
    parser.add_argument("--work", default=str(ROOT / "build/worst_paths"))
    parser.add_argument("--output", help="default WORK/worst_paths.rst")
    parser.add_argument("--reuse", action="store_true", help="write the table from the session files already in WORK")
    parser.add_argument("--class-min", action="append", default=[], metavar="CLASS=PS",
                        help="least setup slack of a class at SS in func, e.g. 'SRAM read into C1=40'")
    parser.add_argument("--setup-corners", default="SS",
                        help="corners whose func session also reports setup by class, comma-separated (default SS)")
    args = parser.parse_args()
    setup_corners = [corner for corner in args.setup_corners.split(",") if corner]
    if not setup_corners or any(corner not in CORNERS for corner in setup_corners):
        parser.error(f"--setup-corners takes some of {', '.join(CORNERS)}")
    sessions = [(corner, mode, mode == "func" and corner in setup_corners) for corner in CORNERS for mode in MODES]
    period = os.environ.get("CLK_IC_PERIOD_PS", "")
    if not period:
        parser.error("CLK_IC_PERIOD_PS is not set: give clk_ic's functional period in ps")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    output = Path(args.output) if args.output else work / "worst_paths.rst"

    # SESSIONS
    # One corner and one mode per session, because with several corners
    # loaded the timer mixes them.
    failed_sessions = []
    if not args.reuse:
        for corner, mode, setup in sessions:
            (work / f"{corner}_{mode}.tsv").unlink(missing_ok=True)
            if run_session(args, corner, mode, setup, work) != 0:
                failed_sessions.append(f"{corner} {mode}")

    # COLLECT
    problems = []
    setup_rows = []
    hold_rows = []
    sources = set()
    spefs = set()
    failing_rows = []
    for corner, mode, setup in sessions:
        path = work / f"{corner}_{mode}.tsv"
        if not path.is_file():
            problems.append(f"{corner} {mode}: no table, the session did not finish")
            continue
        rows = read_table(path)
        database, spef, sdc = rows["session"][2:]
        sources.add((database, str(Path(sdc).parent)))
        spefs.add(spef)
        problems += [f"{corner} {mode}: no path for {name}" for name in rows["missing"]]
        problems += [f"{corner} {mode}: unread line {line!r}" for line in rows["unread"]]
        if setup:
            if not rows["setup"]:
                problems.append(f"{corner} {mode}: no setup classes")
            if not any(row[0] == "all endpoints" for row in rows["failing"]):
                problems.append(f"{corner} {mode}: no failing-endpoint count")
            setup_rows += [[corner] + row for row in rows["setup"]]
            failing_rows += [[corner] + row for row in rows["failing"]]
        if len(rows["hold"]) != 1:
            problems.append(f"{corner} {mode}: no hold path")
        hold_rows += [[mode, corner] + row[1:] for row in rows["hold"]]
    if len(sources) > 1:
        problems.append("the sessions read different databases or constraints")
    if problems:
        for problem in problems:
            print(f"worst paths: {problem}")
        print(f"worst paths: {output} not written")
        return 1

    # TABLE
    database, constraints = next(iter(sources))
    parasitics = spefs.pop() if len(spefs) == 1 else f"{Path(min(spefs)).parent}/<corner>.spef"
    lines = [f".. Generated by scripts/worst_paths.py from {database}, do not edit.", ""]
    lines += textwrap.wrap(
        f"Worst paths of ``{database}`` with the parasitics ``{parasitics}`` and the constraints in"
        f" ``{constraints}``, with their derates, at a clk_ic period of {period} ps in func. Slack and delays are in ps, summed from the path points."
        " Launch is the clock arrival plus the clock to output of the start register, or the input arrival"
        " with its outside delay. The wire figure includes the driving cell of an input.",
        76, break_long_words=False, break_on_hyphens=False) + [""]
    lines += list_table(f"Worst setup path by class, func, {', '.join(setup_corners)}",
                        ["corner", "class", "slack (ps)", "startpoint", "endpoint"],
                        [row[:3] + [literal(row[3]), literal(row[4])] for row in setup_rows])
    lines += list_table("Delays of the worst setup paths (ps)",
                        ["corner", "class", "launch", "logic", "wires", "largest cells", "capture clock", "check"],
                        [row[:2] + row[5:] for row in setup_rows])
    lines += list_table("Failing setup endpoints and total negative slack, func",
                        ["corner", "class", "failing endpoints", "total negative slack (ps)"], failing_rows)
    lines += list_table("Worst hold path (ps)",
                        ["mode", "corner", "slack", "startpoint", "endpoint", "launch", "logic", "wires", "capture clock", "check"],
                        [row[:3] + [literal(row[3]), literal(row[4])] + row[5:8] + row[9:] for row in hold_rows])
    output.write_text("\n".join(lines))
    print(f"worst paths: {output}")
    if failed_sessions:
        print(f"worst paths: sessions failed or left a class short: {', '.join(failed_sessions)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
