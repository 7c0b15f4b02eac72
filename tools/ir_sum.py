#!/usr/bin/env python3
"""Static IR drop of both levels added per rail, from the two sign-off reports."""
#
# Run by make ir-sum (mk/checks.mk):
#   tools/ir_sum.py HOST_REPORT TOP_REPORT SUMMARY [--development]
# It ends in one line, "ir_sum: PASS" or FAIL, with a nonzero exit on FAIL.
#
# The drop of each rail is the item drop/NET of the check ir, whose text starts
# with the drop as a share of the supply ("0.85432 % (at most 1), ..."). The
# figure ir_drop_pct is only the larger of the rails, so it serves as a cross-check.
#
# Seen to fail on reports made from earlier sign-off reports with an ir check added
# (VDD 0.81 and 1.73%, VSS 0.64 and 1.50%, which passed):
# - the top's VDD drop and its figure raised to 2.3%:
#     FAIL: VDD drops 3.1123% over both levels, more than 3.0%
# - a top report from a run without the ir check:
#     FAIL: build/signoff/lead_top_grid/report.json holds no ir check
# - a missing report:
#     FAIL: build/checks/bad/none.json can't be read: [Errno 2] No such file or directory: ...

import json
import re
import sys

LIMIT_PCT = 3.0
DROP = re.compile(r"(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most ")


class Failure(Exception):
    pass


def drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{path} can't be read: {error}")
    if report.get("top") != level:
        raise Failure(f"{path} is a report of {report.get('top')!r}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path} holds no ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        if item.get("status") not in ("pass", "fail"):
            raise Failure(f"{level}: {item['name']} was not measured: {item.get('text')}")
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Failure(f"{level}: the line {item.get('text')!r} of {item['name']} is not understood")
        found[net] = float(match[1])
    if not found:
        raise Failure(f"{level}: the ir check holds no drop per rail")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)) or abs(max(found.values()) - figure) > 1e-4 * max(1.0, figure):
        raise Failure(f"{level}: the rails' drops {found} do not match the figure ir_drop_pct {figure}")
    return found


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--development"]
    development = "--development" in sys.argv[1:]
    if len(arguments) != 3:
        print("usage: ir_sum.py HOST_REPORT TOP_REPORT SUMMARY [--development]")
        print("ir_sum: FAIL")
        return 1
    host_path, top_path, summary_path = arguments

    failures = []
    levels = {}
    for level, path in (("ptc_host", host_path), ("ptc_top", top_path)):
        try:
            levels[level] = drops(path, level)
        except Failure as failure:
            failures.append(str(failure))

    lines = []
    if len(levels) == 2:
        host, top = levels["ptc_host"], levels["ptc_top"]
        if set(host) != set(top):
            failures.append(f"the levels have different rails: ptc_host {sorted(host)}, ptc_top {sorted(top)}")
        lines.append(f"{'rail':8} {'ptc_host %':>11} {'ptc_top %':>11} {'sum %':>8} {'limit %':>8}")
        for net in sorted(set(host) & set(top)):
            total = host[net] + top[net]
            lines.append(f"{net:8} {host[net]:11.4f} {top[net]:11.4f} {total:8.4f} {LIMIT_PCT:8.1f}")
            if total > LIMIT_PCT:
                failures.append(f"{net} drops {total:.4f}% over both levels, more than {LIMIT_PCT}%")
    if development:
        failures.append("development run on reports that are not the final ones")

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"ir_sum: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    with open(summary_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
