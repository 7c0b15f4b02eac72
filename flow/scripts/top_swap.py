#!/usr/bin/env python3
"""Threshold-voltage ECO of the routed top: which of the top's cells to swap.

The swaps change only cells' threshold flavour, whose masters in the kit have
the same outline and the same pins, so the routed wires stand and the layout
needs only a new GDS. They serve these ends:

- clock skew over both levels: the top's clock cells on branches that arrive
  earlier than the partitions' latest sink allows (skew limit less a margin)
  are made slower, nearest the port first where most of a cell's sinks need it;
  where a sink owed much has no LVT cell left on its chain, a clock delay
  cell (BUFx2, RVT) may take the hold buffer HB2xp67 of the same outline, if
  top_swap_fit.tcl finds that its routed vias still meet the new pins;
- hold: a path under the hold margin at either corner gets its launch register,
  or else a data cell nearest its end, made slower;
- setup: a path of the top's own cells under the setup margin at SS gets its
  data cells made one flavour faster each round, RVT to LVT and LVT to SLVT,
  although the top's own flow maps to LVT and RVT alone; a swap that breaks a
  hold path that hold repair cannot mend goes back.

When the partitions' own sinks already spread further than the skew limit
less its margin at either corner, no arrival of the top's sinks meets the
limit, and the clock cells are left as they are for skew.

Each round runs top_swap_probe.tcl in four OpenSTA sessions, mode func, with
the swaps so far: both levels flat (netlists and parasitics) at SS and FF,
which judge the skew and the paths across the partitions' edges, and the top
alone on the partition's Liberty views at SS and FF, as sign-off times it,
whose port budgets follow the mean arrival of the top's own registers. It
then takes back what broke a guard and adds what is still owed:
- a swapped cell on a path under the setup margin, on a pin over its slew or
  capacitance limit, or ahead of a register clock pin whose slew at the slow
  corner is over the clock slew guard, goes back to its flavour and stays;
- top registers stay within the port-skew guard of their mean arrival.
The result is a list of "instance cell" lines (written with a note that it is
generated), which top_swap_apply.tcl applies to the routed database.

Usage: top_swap.py --out DIR --host-netlist V --top-netlist V
         --host-spef-SS F --host-spef-FF F --top-spef-SS F --top-spef-FF F
         --libs-SS "..." --libs-FF "..." --top-libs-SS "..." --top-libs-FF "..."
         [--odb ODB] [--rounds N]
It exits 1 when a session fails; otherwise it writes DIR/swaps.txt and
DIR/summary.txt, whose last line says whether every guard and goal was met,
and if not, which.
"""

import argparse
import os
import subprocess
import sys

DELAY_FROM = "BUFx2_ASAP7_75t_R"
DELAY_TO = "HB2xp67_ASAP7_75t_R"
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CORNERS = ("SS", "FF")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--host-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--host-spef-{corner}", required=True)
        parser.add_argument(f"--top-spef-{corner}", required=True)
        parser.add_argument(f"--libs-{corner}", required=True)
        parser.add_argument(f"--top-libs-{corner}", required=True,
                            help="the top's flow libraries, the partition's view among them")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--skew-double", type=float, default=12.0,
                        help="a sink owed at least this much (ps) may get two slower cells in a round")
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--skew-margin", type=float, default=4.0)
    parser.add_argument("--hold-margin", type=float, default=3.0)
    parser.add_argument("--setup-margin", type=float, default=10.0)
    parser.add_argument("--clock-slew-slow", type=float, default=72.0)
    parser.add_argument("--port-skew", type=float, default=55.0)
    parser.add_argument("--skew-share", type=float, default=0.9)
    parser.add_argument("--odb", help="the routed top, for the clock delay cells that can take a hold"
                        " buffer's master (top_swap_fit.tcl); without it, none do")
    parser.add_argument("--delay-min", type=float, default=15.0,
                        help="a sink owed at least this much (ps) may get a delay cell")
    parser.add_argument("--no-skew", action="store_true", help="hold repair only")
    return parser.parse_args()


def twin(cell):
    """The slower flavour of a cell with the same outline and pins, or None."""
    if cell.endswith("_ASAP7_75t_L"):
        return cell[:-1] + "R"
    if cell.endswith("_ASAP7_75t_SL"):
        return cell[:-2] + "L"
    return None


def faster(cell):
    """The next faster flavour of a cell, or None at SLVT."""
    if cell.endswith("_ASAP7_75t_R"):
        return cell[:-1] + "L"
    if cell.endswith("_ASAP7_75t_L"):
        return cell[:-1] + "SL"
    return None


def split_cells(field):
    cells = []
    for item in field.split():
        name, _, cell = item.rpartition(":")
        cells.append((name, cell))
    return cells


VIEWS = ("flat", "top")


def view_dir(round_dir, view):
    return round_dir if view == "flat" else os.path.join(round_dir, "top")


def run_probes(args, round_dir, swaps_file):
    """Four sessions side by side: both levels flat, and the top alone as
    sign-off times it, at each corner."""
    procs = []
    for view in VIEWS:
        for corner in CORNERS:
            out = view_dir(round_dir, view)
            os.makedirs(out, exist_ok=True)
            env = dict(os.environ)
            env.update({
                "SWAP_VIEW": view, "FLAT_MODE": "func", "FLAT_CORNER": corner, "CHECKS_OUT": out,
                "CHECK_DEV": "0", "FLAT_SDC": "constraints/ptc_top_func.sdc",
                "FLAT_LIBS": getattr(args, f"libs_{corner}" if view == "flat" else f"top_libs_{corner}"),
                "FLAT_HOST_NETLIST": args.host_netlist, "FLAT_TOP_NETLIST": args.top_netlist,
                "FLAT_HOST_SPEF": getattr(args, f"host_spef_{corner}"),
                "FLAT_TOP_SPEF": getattr(args, f"top_spef_{corner}"),
                "FLAT_SWAPS": swaps_file, "SWAP_HOLD_LIMIT": "10", "SWAP_SETUP_LIMIT": "25",
            })
            log = open(os.path.join(out, f"probe_{corner}.log"), "w")
            procs.append((corner, log, subprocess.Popen(
                ["sta", "-no_splash", "-exit", "flow/scripts/top_swap_probe.tcl"],
                cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)))
    for corner, log, proc in procs:
        status = proc.wait()
        log.close()
        text = open(log.name).read().strip().splitlines()
        if status != 0 or not text or text[-1] != f"top_swap_probe {corner}: DONE":
            sys.exit(f"top_swap: the probe at {corner} failed (status {status}), see {log.name}")


def delay_cells_that_fit(args, data):
    """Clock buffers of the top's chains that can become hold buffers in place."""
    if not args.odb:
        return set()
    candidates = set()
    for sink in data["SS"]["sinks"]:
        for name, cell in sink["chain"]:
            if cell == DELAY_FROM:
                candidates.add(name)
    fit_in = os.path.join(args.out, "delay_candidates.txt")
    fit_out = os.path.join(args.out, "delay_fit.txt")
    with open(fit_in, "w") as stream:
        for name in sorted(candidates):
            stream.write(f"{name} {DELAY_TO}\n")
    env = dict(os.environ, SWAP_FIT_ODB=args.odb, SWAP_FIT_IN=fit_in, SWAP_FIT_OUT=fit_out)
    with open(os.path.join(args.out, "delay_fit.log"), "w") as log:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "flow/scripts/top_swap_fit.tcl"],
                                 cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
    lines = open(os.path.join(args.out, "delay_fit.log")).read().strip().splitlines()
    if status != 0 or not lines or not lines[-1].startswith("top_swap_fit:"):
        sys.exit("top_swap: top_swap_fit.tcl failed, see delay_fit.log")
    return {line.split()[0] for line in open(fit_out) if line.strip()}


def probes_done(round_dir):
    """A round's probes finished with the swap list that its folder holds."""
    for view in VIEWS:
      for corner in CORNERS:
        log = os.path.join(view_dir(round_dir, view), f"probe_{corner}.log")
        if not os.path.exists(log):
            return False
        lines = open(log).read().strip().splitlines()
        if not lines or lines[-1] != f"top_swap_probe {corner}: DONE":
            return False
    return True


def read_round(round_dir):
    data = {}
    base = os.path.join(round_dir, "swap")
    for corner in CORNERS:
        sinks = []
        for line in open(os.path.join(base, f"sinks_{corner}.tsv")):
            fields = line.rstrip("\n").split("\t")
            name, level, kind, mean, slew = fields[:5]
            if mean == "NA":
                sys.exit(f"top_swap: no clock arrival at {name} ({corner})")
            chain = split_cells(fields[5]) if len(fields) > 5 else []
            sinks.append({"name": name, "level": level, "kind": kind, "mean": float(mean),
                          "slew": None if slew == "NA" else float(slew), "chain": chain})
        pins = set()
        for line in open(os.path.join(base, f"pins_{corner}.tsv")):
            fields = line.rstrip("\n").split("\t")
            for name, _ in split_cells(fields[2] if len(fields) > 2 else ""):
                pins.add(name)
        paths = {}
        drv = set()
        for view in VIEWS:
            view_base = os.path.join(view_dir(round_dir, view), "swap")
            for kind in ("hold", "setup"):
                paths.setdefault(kind, [])
                for line in open(os.path.join(view_base, f"{kind}_{corner}.tsv")):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "NA":
                        continue
                    paths[kind].append({"slack": float(fields[0]), "end": fields[1], "start": fields[2],
                                        "key": f"{view} {fields[1]}", "view": view,
                                        "cells": split_cells(fields[3]) if len(fields) > 3 else []})
            for line in open(os.path.join(view_base, f"drv_{corner}.tsv")):
                fields = line.split()
                if fields:
                    drv.add(fields[0].rpartition("/")[0])
        data[corner] = {"sinks": sinks, "pins": pins, "hold": paths["hold"],
                        "setup": paths["setup"], "drv": drv}
    return data


def skew_window(args, sinks):
    part = [s["mean"] for s in sinks if s["level"] != "top"]
    allm = [s["mean"] for s in sinks]
    floor = max(part) - args.skew_limit + args.skew_margin
    ceil = min(part) + args.skew_limit - args.skew_margin
    return floor, ceil, max(allm) - min(allm), max(part) - min(part)


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    swaps = {}        # instance -> (new cell, old cell, reason)
    forbidden = set()
    summary = open(os.path.join(args.out, "summary.txt"), "w")

    def say(text):
        print(text, flush=True)
        summary.write(text + "\n")
        summary.flush()

    def write_swaps(path):
        with open(path, "w") as stream:
            for name in sorted(swaps):
                stream.write(f"{name} {swaps[name][0]}\n")

    final_ok = False
    fit = None
    measured = []     # (worst hold over both corners, swap count, round, swaps of that round)
    for number in range(args.rounds + 1):
        round_dir = os.path.join(args.out, f"round{number}")
        os.makedirs(round_dir, exist_ok=True)
        swaps_file = os.path.join(round_dir, "swaps.txt")
        previous = open(swaps_file).read() if os.path.exists(swaps_file) else None
        write_swaps(swaps_file)
        if previous != open(swaps_file).read() or not probes_done(round_dir):
            run_probes(args, round_dir, swaps_file)
        data = read_round(round_dir)
        if fit is None:
            fit = delay_cells_that_fit(args, data)
            say(f"clock delay cells that can take {DELAY_TO} in place: {len(fit)}")

        # Where each clock cell sits: the top sinks behind it
        behind = {}
        for sink in data["SS"]["sinks"]:
            for name, _ in sink["chain"]:
                behind.setdefault(name, []).append(sink["name"])
        excluded = data["SS"]["pins"] | data["FF"]["pins"]
        chains = {s["name"]: s["chain"] for s in data["SS"]["sinks"] if s["level"] == "top"}
        by_inst = {s["name"].rpartition("/")[0]: s["chain"] for s in data["SS"]["sinks"] if s["level"] == "top"}
        if number == 0:
            # Paths under a margin before any swap, which no swap made worse,
            # are the partitions' or the routing's, not this ECO's to judge
            baseline = {c: {(k, p["key"]): p["slack"] for k in ("hold", "setup") for p in data[c][k]}
                        for c in CORNERS}
        means = {c: {s["name"]: s["mean"] for s in data[c]["sinks"]} for c in CORNERS}

        # State of this round
        state = {}
        owed = {}
        spans = {c: skew_window(args, data[c]["sinks"])[3] for c in CORNERS}
        chase = not args.no_skew and max(spans.values()) <= args.skew_limit - args.skew_margin
        for corner in CORNERS:
            floor, ceil, skew, span = skew_window(args, data[corner]["sinks"])
            low = [s for s in data[corner]["sinks"] if chase and s["level"] == "top" and s["mean"] < floor]
            high = [s for s in data[corner]["sinks"] if chase and s["level"] == "top" and s["mean"] > ceil]
            holds = [p for p in data[corner]["hold"] if p["slack"] < args.hold_margin
                     and (p["cells"] or p["slack"] < baseline[corner].get(("hold", p["key"]), 1e9) - 0.5)]
            setups = [p for p in data[corner]["setup"] if p["slack"] < args.setup_margin
                      and p["slack"] < baseline[corner].get(("setup", p["key"]), 1e9) - 0.5]
            # Paths already under the margin before any swap, which the swaps
            # so far have not made worse: owed a faster data path
            owed_setup = [p for p in data[corner]["setup"] if corner == "SS" and p["slack"] < args.setup_margin
                          and p["slack"] >= baseline[corner].get(("setup", p["key"]), 1e9) - 0.5]
            state[corner] = (floor, ceil, skew, low, high, holds, setups, owed_setup, span)
            for sink in low:
                owed[sink["name"]] = max(owed.get(sink["name"], 0.0), floor - sink["mean"])
        top_regs = [s for s in data["SS"]["sinks"] if s["level"] == "top" and s["kind"] == "register"]
        average = sum(s["mean"] for s in top_regs) / len(top_regs)
        port_far = [s for s in top_regs if abs(s["mean"] - average) > args.port_skew]
        slewed = [s for s in data["SS"]["sinks"] if s["level"] == "top" and s["slew"] is not None
                  and s["slew"] > args.clock_slew_slow]
        drv = data["SS"]["drv"] | data["FF"]["drv"]

        worst_holds = [p["slack"] for c in CORNERS for p in data[c]["hold"]]
        say(f"round {number}: {len(swaps)} cells swapped")
        for corner in CORNERS:
            floor, ceil, skew, low, high, holds, setups, owed_setup, span = state[corner]
            worst_hold = min([p["slack"] for p in data[corner]["hold"]], default=None)
            worst_setup = min([p["slack"] for p in data[corner]["setup"]], default=None)
            say(f"  {corner}: skew over both levels {skew:.1f} ps; top sinks under {floor:.1f} ps: {len(low)},"
                f" over {ceil:.1f} ps: {len(high)}; hold under {args.hold_margin} ps: {len(holds)}"
                f" (worst {worst_hold}); setup under {args.setup_margin} ps: {len(setups)} (worst {worst_setup});"
                f" slew or capacitance over limit: {len(data[corner]['drv'])} cells")
            if span > args.skew_limit - args.skew_margin:
                say(f"  {corner}: the partitions' own sinks spread over {span:.1f} ps, more than the skew limit"
                    f" less its margin, so the clock cells are left as they are for skew")
            if owed_setup:
                say(f"  {corner}: {len(owed_setup)} setup endpoints owed from before the swaps, worst"
                    f" {min(p['slack'] for p in owed_setup)} ps")
        say(f"  top registers: mean arrival {average:.1f} ps at SS, {len(port_far)} over {args.port_skew} ps from it;"
            f" clock pins over {args.clock_slew_slow} ps of slew at SS: {len(slewed)}")

        skew_ok = args.no_skew or all(not state[c][3] and not state[c][4] for c in CORNERS)
        guards_ok = (all(not state[c][5] and not state[c][6] and not state[c][7] for c in CORNERS)
                     and not port_far and not slewed and not (drv & set(swaps)))
        unmet = []
        for corner in CORNERS:
            floor, ceil, skew, low, high, holds, setups, owed_setup, span = state[corner]
            if span > args.skew_limit - args.skew_margin:
                unmet.append(f"skew over both levels {skew:.1f} ps at {corner}, the partitions' own sinks"
                             f" {span:.1f} ps apart")
            if owed_setup:
                unmet.append(f"{len(owed_setup)} setup endpoints owed under {args.setup_margin} ps at {corner}, worst "
                             f"{min(p['slack'] for p in owed_setup)} ps")
            if not args.no_skew and (low or high):
                unmet.append(f"{len(low) + len(high)} top sinks outside the skew window at {corner}")
            if holds:
                unmet.append(f"{len(holds)} hold endpoints under {args.hold_margin} ps at {corner}, worst "
                             f"{min(p['slack'] for p in holds)} ps")
            if setups:
                unmet.append(f"{len(setups)} setup endpoints under {args.setup_margin} ps at {corner}, worst "
                             f"{min(p['slack'] for p in setups)} ps")
        if port_far:
            unmet.append(f"{len(port_far)} top registers over {args.port_skew} ps from their mean arrival")
        if slewed:
            unmet.append(f"{len(slewed)} clock pins over {args.clock_slew_slow} ps of slew")
        if drv & set(swaps):
            unmet.append(f"{len(drv & set(swaps))} swapped cells over a slew or capacitance limit")
        worst_setup_ss = min([p["slack"] for p in data["SS"]["setup"]], default=1e9)
        measured.append((min(min(worst_holds, default=1e9), worst_setup_ss), len(swaps), number, dict(swaps),
                         list(unmet)))
        if skew_ok and guards_ok:
            final_ok = True
            break
        if number == args.rounds:
            break

        changed = 0

        def revert(name, why):
            nonlocal changed
            if name in swaps:
                del swaps[name]
                forbidden.add(name)
                changed += 1
                say(f"    back: {name} ({why})")

        # Guards first: setup, slew and capacitance, clock slew
        for corner in CORNERS:
            for path in state[corner][6]:
                data_swapped = [n for n, _ in path["cells"] if n in swaps]
                for name in data_swapped:
                    revert(name, f"setup {path['slack']} ps at {corner} to {path['end']}")
                if data_swapped:
                    continue
                launch = by_inst.get(path["start"].rpartition("/")[0], [])
                capture = {n for n, _ in by_inst.get(path["end"].rpartition("/")[0], [])}
                early = [n for n, _ in launch if n in swaps and n not in capture]
                if early:
                    revert(early[0], f"setup {path['slack']} ps at {corner} to {path['end']}, launch clock")
        # A setup swap on a hold path under the margin goes back only where
        # hold repair has no slower data cell left on that path
        setup_cells = {n for p in state["SS"][7] for n, _ in p["cells"]}
        for corner in CORNERS:
            for path in state[corner][5]:
                if any(twin(cell) and name not in swaps and name not in forbidden and name not in setup_cells
                       for name, cell in path["cells"]):
                    continue
                for name, _ in path["cells"]:
                    if name in swaps and swaps[name][2].startswith("setup"):
                        revert(name, f"hold {path['slack']} ps at {corner} to {path['end']}")
        for name in sorted(drv & set(swaps)):
            revert(name, "slew or capacitance limit")
        for sink in slewed:
            for name, _ in sink["chain"]:
                if name in swaps:
                    revert(name, f"clock slew {sink['slew']} ps at {sink['name']}")
                    break
        for sink in port_far:
            if sink["mean"] > average:
                for name, _ in sink["chain"]:
                    if name in swaps:
                        revert(name, f"port skew at {sink['name']}")
                        break

        # Clock skew: for each sink still owed, one more slow clock buffer on
        # its chain (two if it is owed much), the one nearest the port behind
        # which at least SKEW_SHARE of the top's sinks are owed too, so that
        # sinks with time to spare are pushed along as little as may be; else
        # the one nearest the sink. Clock gates stay as they are:
        # their registers' clock slew is what the gates' sizes were chosen for.
        if not args.no_skew:
            for sink_name in sorted(owed, key=lambda n: (-owed[n], n)):
                chain = chains.get(sink_name, [])
                allowed = 2 if owed[sink_name] >= args.skew_double else 1
                if sum(1 for n, _ in chain if n in swaps and swaps[n][2] == f"skew round {number}") >= allowed:
                    continue
                eligible = [(n, c) for n, c in chain
                            if n not in excluded and n not in forbidden and n not in swaps
                            and twin(c) and not c.startswith("ICG")]
                pick = None
                for name, cell in reversed(eligible):
                    sinks = behind.get(name, [])
                    if sum(1 for s in sinks if s in owed) >= args.skew_share * len(sinks):
                        pick = (name, cell)
                        break
                if pick is None and eligible:
                    # else the one nearest the sink
                    pick = eligible[0]
                if pick is not None:
                    swaps[pick[0]] = (twin(pick[1]), pick[1], f"skew round {number}")
                    changed += 1
                    continue
                # No slower flavour left: a hold buffer's master for a clock
                # delay cell, nearest the sink, for a sink owed much
                if owed[sink_name] < args.delay_min:
                    continue
                for name, cell in chain:
                    if name in fit and name not in swaps and name not in forbidden and name not in excluded:
                        sinks = behind.get(name, [])
                        if sum(1 for s in sinks if s in owed) >= args.skew_share * len(sinks):
                            swaps[name] = (DELAY_TO, cell, f"skew round {number}")
                            changed += 1
                            break

        # Setup: every data cell of an owed path made one flavour faster
        for path in state["SS"][7]:
            for name, cell in path["cells"]:
                if name in swaps or name in forbidden or name in excluded or not faster(cell):
                    continue
                swaps[name] = (faster(cell), cell, f"setup {path['slack']} ps at SS to {path['end']}")
                changed += 1

        # Hold: the launch register, else the data cell nearest the end, but
        # none that an owed setup path runs through
        for corner in CORNERS:
            for path in state[corner][5]:
                cells = path["cells"]
                order = cells[:1] + list(reversed(cells[1:]))
                for name, cell in order:
                    if name in swaps or name in forbidden or not twin(cell) or name in setup_cells:
                        continue
                    swaps[name] = (twin(cell), cell, f"hold {path['slack']} ps at {corner} to {path['end']}")
                    changed += 1
                    break
        if not changed:
            say("  nothing more to change")
            break

    # Goals not met: the swaps of the round whose worst hold or setup slack
    # is best are applied, none if that is round 0. In run 33 the last
    # round's swaps took hold at FF from -9.5 to -22.0 ps.
    if not final_ok:
        worst, count, number, chosen, unmet = max(measured, key=lambda m: (m[0], -m[1]))
        swaps = chosen
        say(f"applied: the swaps of round {number}, whose worst hold or setup slack was {worst} ps")

    write_swaps(os.path.join(args.out, "swaps.txt"))
    with open(os.path.join(args.out, "swaps_why.txt"), "w") as stream:
        stream.write("# Generated by flow/scripts/top_swap.py: instance, new cell, old cell, reason\n")
        for name in sorted(swaps):
            new, old, why = swaps[name]
            stream.write(f"{name}\t{new}\t{old}\t{why}\n")
    if final_ok and unmet:
        say(f"top_swap: {len(swaps)} cells swapped; guards MET, goals NOT MET: {'; '.join(unmet)}")
    elif final_ok:
        say(f"top_swap: {len(swaps)} cells swapped; guards and goals MET")
    else:
        say(f"top_swap: {len(swaps)} cells swapped; guards and goals NOT MET: {'; '.join(unmet)}")
    summary.close()


if __name__ == "__main__":
    main()
