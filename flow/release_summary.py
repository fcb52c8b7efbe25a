#!/usr/bin/env python3
import argparse
import json
import os
import re
import resource
import subprocess
import sys
import time
from datetime import datetime, timezone
from pathlib import Path

LEVELS = ["tlb_bank", "tlb_resp", "tlb_top"]


class Miss(Exception):
    pass


# STEP LOGS
def read_step(release, step):
    """The step's exit status and log; a step without a status file did not run."""
    status = release / f"{step}.rc"
    log = release / f"{step}.log"
    if not status.is_file():
        raise Miss("not run (no exit status)")
    text = status.read_text().strip()
    if not text.isdigit():
        raise Miss(f"cannot read the exit status {text!r} in {status}")
    if not log.is_file():
        raise Miss(f"{log} is missing")
    return int(text), log.read_text(errors="replace")


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1].strip() if lines else "empty log"


def ps(value):
    return f"{value:+.1f} ps"


# FIGURES
# Each takes a step's log and returns (passed by the log's own verdict, figure).
def flat_timing(text):
    sessions = re.findall(r"^flat (\S+) (\S+) (\S+): setup WNS (\S+) TNS \S+ hold WNS (\S+) .* (PASS|FAIL)$", text, re.M)
    if not sessions:
        raise Miss("no session line in the log")
    setup = min(float(session[3]) for session in sessions)
    hold = min(float(session[4]) for session in sessions)
    failed = sum(session[5] == "FAIL" for session in sessions)
    arrival = re.findall(r"^flat \S+ \S+ (SS|FF): clock clk arrival (\S+) to (\S+) ps", text, re.M)
    clocks = ", ".join(f"clk {low} to {high} ps at {corner}" for corner, low, high in dict.fromkeys(arrival))
    figure = f"setup WNS {ps(setup)}, hold WNS {ps(hold)}, {failed} of {len(sessions)} sessions fail"
    return failed == 0, figure + (f"; {clocks}" if clocks else "")


def flow_mode(text):
    sessions = re.findall(r"^flat (\S+) flow (SS|FF): setup WNS (\S+) TNS \S+ hold WNS (\S+) TNS \S+ "
                          r"scan_en setup (\S+) on \d+ scan_en hold (\S+) on \d+ .* (PASS|FAIL)$", text, re.M)
    expected = {(level, corner) for level in LEVELS for corner in ("SS", "FF")}
    missing = sorted(expected - {(session[0], session[1]) for session in sessions})
    if missing:
        raise Miss("no session line for " + ", ".join(f"{level} {corner}" for level, corner in missing))
    setup = min(float(session[2]) for session in sessions)
    hold = min(float(session[3]) for session in sessions)
    scan_setup = min(float(session[4]) for session in sessions)
    scan_hold = min(float(session[5]) for session in sessions)
    failed = sum(session[6] == "FAIL" for session in sessions)
    figure = (f"setup WNS {ps(setup)}, hold WNS {ps(hold)}, from scan_en {ps(scan_setup)}/{ps(scan_hold)}, "
              f"{failed} of {len(sessions)} sessions fail")
    return failed == 0, figure


def verdict_line(pattern, passing):
    def parse(text):
        found = re.findall(pattern, text, re.M)
        if not found:
            raise Miss(f"no line matching '{pattern}' in the log")
        line = found[-1] if isinstance(found[-1], str) else found[-1][0]
        return bool(re.search(passing, line)), line.strip()
    return parse


def ir_sum(text):
    rails = re.findall(r"^(VDD|VSS)\s.*\s(\d+\.\d+) \((\d+\.\d+%)\)\s+(\d+\.\d+)$", text, re.M)
    verdict = re.findall(r"^ir_sum: (PASS|FAIL)$", text, re.M)
    if not verdict:
        raise Miss("no 'ir_sum:' verdict in the log")
    if not rails:
        return False, last_line(text)
    drops = ", ".join(f"{rail} {millivolts} mV ({percent})" for rail, millivolts, percent, _ in rails)
    return verdict[-1] == "PASS", f"{drops} against {rails[0][3]} mV, the worse partition and the top"


def table_rows(text):
    """Rows of a check table: (figure, result, verdict), the columns set apart by two spaces or more."""
    rows = []
    for line in text.splitlines():
        columns = re.split(r"\s{2,}", line.strip())
        if len(columns) >= 3 and columns[-1] in {"PASS", "FAIL", "-"} and columns[0] != "figure":
            rows.append((columns[0], columns[-2], columns[-1]))
    return rows


def table_check(verdict_pattern, picks):
    def parse(text):
        found = re.findall(verdict_pattern, text, re.M)
        if not found:
            raise Miss(f"no line matching '{verdict_pattern}' in the log")
        rows = table_rows(text)
        failing = [name for name, _, verdict in rows if verdict == "FAIL"]
        results = {name: result for name, result, _ in rows}
        figure = [f"{label} {results[name].split(' (')[0]}" for name, label in picks if name in results]
        figure.append(f"{len(failing)} of {len(rows)} rows fail" + (f": {'; '.join(failing)}" if failing else ""))
        return found[-1] == "PASS" and not failing, ", ".join(figure)
    return parse


def handoff(text):
    found = re.findall(r"^handoff-check: (\d+) of (\d+) checks failed", text, re.M)
    if not found:
        raise Miss("no 'handoff-check:' line in the log")
    failed, count = (int(number) for number in found[-1])
    sources = len(re.findall(r"^handoff sources: .*PASS$", text, re.M))
    return failed == 0, f"{count - failed} of {count} view checks pass; sources of {sources} levels as sign-off read them"


def selftest_count(text):
    found = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not found:
        raise Miss("no 'N passed, M failed' line in the log")
    passed, failed = (int(number) for number in found[-1])
    return failed == 0 and passed > 0, f"{passed} bad inputs caught, {failed} missed"


def hold_count(text):
    found = re.findall(r"^hold count: (\d+) of (\d+) levels pass$", text, re.M)
    if not found:
        raise Miss("no 'hold count:' line in the log")
    passed, count = (int(number) for number in found[-1])
    levels = re.findall(r"^hold count (\S+): (?:PASS|FAIL)[^,]*(?:, over the limit)?, (\d+) hold buffers against (\d+)", text, re.M)
    if len(levels) != count:
        raise Miss(f"{len(levels)} level lines in the log for {count} levels")
    figure = ", ".join(f"{level} {number} (at most {limit})" for level, number, limit in levels)
    return passed == count and count > 0, f"hold buffers: {figure}"


def spares(text):
    found = re.findall(r"^spares: (\d+) of (\d+) levels pass$", text, re.M)
    if not found:
        raise Miss("no 'spares:' line in the log")
    passed, count = (int(number) for number in found[-1])
    shares = re.findall(r"^spares (\S+): (\d+) groups, (\d+) spare cells, ([\d.]+)% of", text, re.M)
    if len(shares) != count:
        raise Miss(f"{len(shares)} level lines in the log for {count} levels")
    figure = ", ".join(f"{level} {cells} cells ({share}%)" for level, groups, cells, share in shares)
    return passed == count and count > 0, f"spares: {figure}"


FLOORPLAN_PICKS = [("die outline", "die"), ("SLVT share of cells", "SLVT")]

CHECKS = {
    "flat-timing": flat_timing,
    "flow-mode": flow_mode,
    "scan-shift-tlb_bank": verdict_line(r"^(SCAN (PASS|FAIL):.*)$", r"^SCAN PASS"),
    "scan-shift-tlb_resp": verdict_line(r"^(SCAN (PASS|FAIL):.*)$", r"^SCAN PASS"),
    "scan-shift-tlb_top": verdict_line(r"^(SCAN (PASS|FAIL):.*)$", r"^SCAN PASS"),
    "xcheck-gate": verdict_line(r"^(XCHECK (PASS|FAIL):.*)$", r"^XCHECK PASS"),
    "ir-sum": ir_sum,
    "check-buses": table_check(r"^check_buses: (PASS|FAIL)", []),
    "check-final-tlb_bank": table_check(r"^check_floorplan tlb_bank: (PASS|FAIL)", FLOORPLAN_PICKS),
    "check-final-tlb_resp": table_check(r"^check_floorplan tlb_resp: (PASS|FAIL)", FLOORPLAN_PICKS),
    "check-final-tlb_top": table_check(r"^check_floorplan tlb_top: (PASS|FAIL)", FLOORPLAN_PICKS),
    "flat-timing-checks": selftest_count,
    "scan-shift-selftest": verdict_line(r"^(SCAN SELFTEST (PASS|FAIL).*)$", r"^SCAN SELFTEST PASS"),
    "scan-shift-enable-selftest": verdict_line(r"^(SCAN ENABLE SELFTEST (PASS|FAIL).*)$", r"^SCAN ENABLE SELFTEST PASS"),
    "xcheck-gate-selftest": verdict_line(r"^(XCHECK SELFTEST (PASS|FAIL).*)$", r"^XCHECK SELFTEST PASS"),
    "xcheck-gate-bank-selftest": verdict_line(r"^(XCHECK SELFTEST (PASS|FAIL).*)$", r"^XCHECK SELFTEST PASS"),
    "check-selftest": selftest_count,
    "handoff": handoff,
    "hold-count": hold_count,
    "hold-count-checks": selftest_count,
    "check-spares": spares,
    "check-spares-checks": selftest_count,
    "eco-patch-checks": selftest_count,
}


def check_step(release, step):
    status, text = read_step(release, step)
    passed, figure = CHECKS[step](text)
    if status != 0:
        return False, f"exit {status}; {figure}"
    if not passed:
        return False, figure
    return True, figure


# LAYOUT
def build_step(release, build, levels):
    """The build's exit status, and the final report's worst setup at SS and hold at FF of each level."""
    figures = []
    for level in levels:
        report = build / level / "reports" / "final_func_corners.rpt"
        if not report.is_file():
            figures.append(f"{level} no final report")
            continue
        worst = dict(re.findall(r"^(slow\s+setup|fast\s+hold)\s+worst\s+(\S+)$", report.read_text(), re.M))
        worst = {" ".join(key.split()): value for key, value in worst.items()}
        if "slow setup" not in worst or "fast hold" not in worst:
            raise Miss(f"cannot read {report}")
        figures.append(f"{level} {float(worst['slow setup']):+.1f}/{float(worst['fast hold']):+.1f} ps")
    figure = "final reports, setup SS/hold FF: " + ", ".join(figures)
    try:
        status, text = read_step(release, "build")
    except Miss as miss:
        return False, f"{miss}; {figure}"
    if status != 0:
        return False, f"exit {status}: {last_line(text)}"
    return all("no final report" not in item for item in figures), figure


# SIGN-OFF
def signoff_step(release, signoff, level):
    """The verdict of report.json, with setup at SS and hold at FF over the modes."""
    path = signoff / level / "report.json"
    if not path.is_file():
        raise Miss(f"{path} is missing")
    started = release / "started"
    if started.is_file() and path.stat().st_mtime < started.stat().st_mtime:
        raise Miss(f"{path} is older than this release run, so sign-off did not run")
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        checks = report["checks"]
        figures = {name: entry["value"] for check in checks.values() for name, entry in check["figures"].items()}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise Miss(f"cannot read {path}: {error}")
    setup = [value for name, value in figures.items() if re.fullmatch(r"setup_slack_\w+_SS_ns", name)]
    hold = [value for name, value in figures.items() if re.fullmatch(r"hold_slack_\w+_FF_ns", name)]
    if not setup or not hold:
        raise Miss(f"{path} has no setup slack at SS or hold slack at FF")
    failed = [name for name, check in checks.items() if check.get("status") == "fail"]
    passed = sum(check.get("status") == "pass" for check in checks.values())
    figure = f"SIGNOFF {verdict}, setup {ps(min(setup) * 1000)} at SS, hold {ps(min(hold) * 1000)} at FF, {passed} checks pass"
    if failed:
        figure += f", failed: {', '.join(failed)}"
    return verdict == "PASS", figure


# RESOURCES
def resources_line(release):
    path = release / "resources.txt"
    if not path.is_file():
        return "resources: no record"
    values = dict(line.split(": ", 1) for line in path.read_text().splitlines() if ": " in line)
    try:
        wall = float(values["wall_s"])
        return (f"resources: wall {int(wall // 3600)} h {int(wall % 3600 // 60)} min, peak memory "
                f"{float(values['peak_tree_rss_mb']) / 1024:.1f} GB over the run's processes, "
                f"{float(values['peak_process_rss_mb']) / 1024:.1f} GB in one ({path})")
    except (KeyError, ValueError):
        return f"resources: cannot read {path}"


def summary(arguments):
    lines = []
    runner = [("build", lambda: build_step(arguments.release, arguments.build, arguments.levels))]
    runner += [(f"signoff-{level}", lambda level=level: signoff_step(arguments.release, arguments.signoff, level))
               for level in arguments.levels]
    runner += [(step, lambda step=step: check_step(arguments.release, step)) for step in arguments.steps]
    for name, judge in runner:
        try:
            passed, figure = judge()
        except Miss as miss:
            passed, figure = False, str(miss)
        lines.append((name, passed, figure))
    width = max(len(name) for name, _, _ in lines)
    for name, passed, figure in lines:
        print(f"{name:{width}}  {'PASS' if passed else 'FAIL'}  {figure}")
    print(resources_line(arguments.release))
    failed = [name for name, passed, _ in lines if not passed]
    if failed:
        print(f"release: FAIL, {len(failed)} of {len(lines)} fail: {' '.join(failed)}")
        return 1
    print(f"release: PASS, {len(lines)} of {len(lines)} pass")
    return 0


# WATCH
def descendants(root):
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry.name))
    found, queue = [], [root]
    while queue:
        pid = queue.pop()
        found.append(pid)
        queue.extend(children.get(pid, []))
    return found


def tree_rss(root):
    page = os.sysconf("SC_PAGE_SIZE")
    total = 0
    for pid in descendants(root):
        try:
            total += int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * page
        except (OSError, IndexError, ValueError):
            continue
    return total


def watch(arguments):
    """Runs the command, and records its wall time and peak memory, summed over its processes."""
    start = time.monotonic()
    started = datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    child = subprocess.Popen(arguments.command)
    peak = 0
    while child.poll() is None:
        peak = max(peak, tree_rss(child.pid))
        time.sleep(arguments.interval)
    wall = time.monotonic() - start
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024
    arguments.out.write_text(
        f"command: {' '.join(arguments.command)}\nstart: {started}\nwall_s: {wall:.0f}\n"
        f"peak_tree_rss_mb: {max(peak, largest) / 2**20:.0f}\npeak_process_rss_mb: {largest / 2**20:.0f}\n"
        f"sample_s: {arguments.interval:g}\nexit: {child.returncode}\n")
    return child.returncode


def main():
    parser = argparse.ArgumentParser(description="Judge a release run, or run one and record its time and memory.")
    commands = parser.add_subparsers(dest="command_name", required=True)
    judging = commands.add_parser("summary", help="one line for each level and check, and a verdict")
    judging.add_argument("--release", type=Path, required=True, help="the run's step logs and exit statuses")
    judging.add_argument("--signoff", type=Path, required=True, help="sign-off's output, a folder a level")
    judging.add_argument("--build", type=Path, required=True, help="the build folder, for the final reports")
    judging.add_argument("--levels", nargs="+", default=LEVELS)
    judging.add_argument("--steps", nargs="+", default=list(CHECKS), choices=list(CHECKS))
    watching = commands.add_parser("watch", help="run a command and record its wall time and peak memory")
    watching.add_argument("--out", type=Path, required=True)
    watching.add_argument("--interval", type=float, default=5.0, help="seconds between memory samples")
    watching.add_argument("command", nargs="+")
    arguments = parser.parse_args()
    return summary(arguments) if arguments.command_name == "summary" else watch(arguments)


if __name__ == "__main__":
    sys.exit(main())
