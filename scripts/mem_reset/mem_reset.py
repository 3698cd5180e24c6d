#!/usr/bin/env python3
"""Chip reset against a registered write at each SRAM wrapper, on the RTL and on a timed netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

THREADS = 4
TIMEOUT = 600
WRAPPERS = [("vmu_sram_512x64", 9), ("vmu_sram_256x64", 8), ("vmu_sram_64x64", 6)]
COMMON_RTL = ["vmu_bist_collar.sv", "vmu_clock_gate.sv"]
TARGET = 0x1A7
PIN_GROUPS = ["A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM"]
CORNER = "slow_1p08V_125C"
# clock gate delay of the test-only model under the RTL, whose registers switch at the edge
RTL_GCLK_DELAY = 0.3
WORD_LINES = 3


class TestError(Exception):
    pass


def run(command, log, env=None, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=cwd,
                                    timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise TestError(f"{Path(command[0]).name} ran past {TIMEOUT} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-12:]
        raise TestError(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}:\n  "
                        + "\n  ".join(tail))


def flow_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"([A-Z_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    for name in ("DONT_USE", "TIE_HIGH", "TIE_LOW", "ABC_MARGIN_PS"):
        if not settings.get(name):
            raise TestError(f"{path} sets no {name}")
    return settings


def widest(current, values):
    return max(values if current is None else values + [current])


def liberty_windows(path):
    # widest window per pin group, from the largest setup and hold anywhere in its tables
    text = Path(path).read_text()
    windows = {}
    width = None
    pin = timing_type = related = None
    token = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(?P<pin>\w+)|\b(?P<block>timing\s*\(\s*\)|internal_power\s*\()|"
                       r"\btiming_type\s*:\s*\"?(?P<type>\w+)|\brelated_pin\s*:\s*\"?(?P<related>\w+)|"
                       r"\bvalues\s*\((?P<values>[^;]*)\)\s*;")
    for match in token.finditer(text):
        kind = match.lastgroup
        if kind == "pin":
            pin = match.group("pin")
        elif kind == "block":
            timing_type = related = None
        elif kind == "type":
            timing_type = match.group("type")
        elif kind == "related":
            related = match.group("related")
        elif related == "A_CLK":
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", match.group("values"))]
            if not values:
                continue
            if timing_type == "min_pulse_width" and pin == "A_CLK":
                width = widest(width, values)
            elif timing_type in ("setup_rising", "hold_rising") and pin in PIN_GROUPS:
                setup, hold = windows.get(pin, (None, None))
                if timing_type == "setup_rising":
                    setup = widest(setup, values)
                else:
                    hold = widest(hold, values)
                windows[pin] = (setup, hold)
    for group in PIN_GROUPS:
        if group not in windows or None in windows[group]:
            raise TestError(f"{path}: no setup and hold of {group} to A_CLK")
    if width is None:
        raise TestError(f"{path}: no minimum pulse width of A_CLK")
    return windows, width


def sdf_windows(path, instance):
    text = Path(path).read_text()
    start = text.find(f"(INSTANCE {instance})")
    if start < 0:
        raise TestError(f"{path} has no cell {instance}")
    end = text.find("(CELL", start)
    block = text[start:end if end > 0 else len(text)]
    check = re.compile(r"\((SETUP|HOLD)\s+(?:\(COND\s+\w+\s+)?\((?:posedge|negedge)\s+(\w+?)(?:\[\d+\])?\)\)?\s+"
                       r"(?:\(COND\s+\w+\s+)?\(posedge\s+(\w+)\)\)?\s+\(([-\d.:]+)\)")
    windows = {}
    for kind, pin, related, triple in check.findall(block):
        if related != "A_CLK" or pin not in PIN_GROUPS:
            continue
        values = [float(number) for number in triple.split(":") if number]
        setup, hold = windows.get(pin, (None, None))
        if kind == "SETUP":
            setup = widest(setup, values)
        else:
            hold = widest(hold, values)
        windows[pin] = (setup, hold)
    windows = {pin: window for pin, window in windows.items() if None not in window}
    width = re.search(r"\(WIDTH\s+\(posedge A_CLK\)\s+\(([-\d.:]+)\)", block)
    return windows, max(float(number) for number in width.group(1).split(":") if number) if width else None


def sdf_tree(text):
    stack = [[]]
    for token in re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text):
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    return stack[0][0]


def sdf_text(node, depth=0):
    if isinstance(node, str):
        return node
    if all(isinstance(child, str) or all(isinstance(inner, str) for inner in child) for child in node):
        return "(" + " ".join(sdf_text(child) for child in node) + ")"
    indent = " " * (depth + 1)
    return "(" + node[0] + "".join(f"\n{indent}{sdf_text(child, depth + 1)}" for child in node[1:]) + ")"


def icarus_sdf(source, target):
    # Icarus reads no timing checks and no min::max header values, and it matches no path of the
    # macro's A_CLK *> A_DOUT, which keeps the model's own delay. The timing checks are read here
    # instead, and every INTERCONNECT is zero without parasitics.
    tree = sdf_tree(Path(source).read_text())
    header = [node for node in tree[1:] if isinstance(node, list) and node[0] != "CELL"
              and node[0] not in ("VOLTAGE", "TEMPERATURE", "PROCESS")]
    cells = []
    for cell in (node for node in tree[1:] if isinstance(node, list) and node[0] == "CELL"):
        entries = []
        for delay in (node for node in cell[1:] if node[0] == "DELAY"):
            for entry in (inner for block in delay[1:] for inner in block[1:]):
                if entry[0] == "INTERCONNECT":
                    values = [value for triple in entry[3:] for value in triple]
                    if any(float(number) != 0.0 for value in values for number in value.split(":") if number):
                        raise TestError(f"{source}: an interconnect delay is not zero: {sdf_text(entry)}")
                elif not (entry[0] == "IOPATH" and "[" in entry[2]):
                    entries.append(entry)
        if entries:
            cells.append([node for node in cell if isinstance(node, list) and node[0] in ("CELLTYPE", "INSTANCE")]
                         + [["DELAY", ["ABSOLUTE"] + entries]])
    tree = ["DELAYFILE"] + header + [["CELL"] + cell for cell in cells]
    Path(target).write_text(sdf_text(tree) + "\n")


def window_defines(windows, width):
    options = [f"-DCLOCK_WIDTH={width:.4f}"]
    for group in PIN_GROUPS:
        setup, hold = windows[group]
        name = group[2:]
        # a window that closes before the edge is checked up to the edge
        options += [f"-D{name}_SETUP={setup:.4f}", f"-D{name}_HOLD={max(hold, 0.0):.4f}"]
    return options


def window_text(windows, width):
    parts = [f"{group} {-windows[group][0]:+.3f}..{windows[group][1]:+.3f}" for group in PIN_GROUPS]
    return ", ".join(parts) + f" ns about A_CLK, pulse {width:.2f} ns"


def parse_run(log):
    steps = []
    words = {}
    done = None
    errors = []
    for line in Path(log).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "STEP" and len(fields) == 7:
            steps.append({"label": fields[1], "offset": int(fields[2]), "outcome": fields[3],
                          "bad": int(fields[4]), "pins": " ".join(fields[5].split(",")[1:]) or "none",
                          "pulse": float(fields[6])})
        elif fields[0] == "WORD" and len(fields) == 6:
            words.setdefault((fields[1], int(fields[2])), []).append((int(fields[3], 16), fields[4], fields[5]))
        elif fields[0] == "DONE" and len(fields) == 4:
            done = [int(field) for field in fields[1:]]
        elif fields[0] == "ERROR" or line.startswith("SDF ERROR") or line.startswith("SDF WARNING"):
            errors.append(line)
    return steps, words, done, errors


def sweep_step(sweep):
    return sweep[1]["offset"] - sweep[0]["offset"] if len(sweep) > 1 else 1


def judge(name, steps, words, done, errors, expected_steps, target, annotated, log):
    lines = []
    if done is None:
        raise TestError(f"{name}: the simulation ended without its summary, see {log}")
    if errors:
        raise TestError(f"{name}: {errors[0]} ({len(errors)} errors), see {log}")
    fill = [step for step in steps if step["label"] == "fill"]
    sweep = [step for step in steps if step["label"] == "reset"]
    if len(fill) != 1 or fill[0]["bad"]:
        raise TestError(f"{name}: the filled memory did not read back, see {log}")
    if len(sweep) != expected_steps or done[0] != expected_steps or done[1] == 0:
        raise TestError(f"{name}: {len(sweep)} of {expected_steps} reset times checked, see {log}")

    pulses = [step["pulse"] for step in sweep if step["pulse"] >= 0]
    if annotated and (not pulses or min(pulses) < 0.05):
        raise TestError(f"{name}: A_CLK follows clk without the clock gate's delay, see {log}")

    outcomes = {outcome: sum(step["outcome"] == outcome for step in sweep)
                for outcome in ("written", "kept", "undefined")}
    failing = [step for step in sweep if step["bad"]]
    summary = (f"{len(sweep)} reset times, word {target:#05x} written {outcomes['written']}, "
               f"kept {outcomes['kept']}, undefined {outcomes['undefined']}")
    passed = not failing and outcomes["written"] > 0 and outcomes["kept"] > 0
    if failing:
        summary += f"; other words changed at {len(failing)} reset times"
    elif not passed:
        summary += "; the sweep does not straddle the write"
    else:
        summary += "; no other word changed"
    # consecutive reset times with the same damage share a line
    groups = []
    for step in failing:
        changed = words.get(("reset", step["offset"]), [])
        shown = ", ".join(f"word {address:#05x} = {value}" for address, value, _ in changed[:WORD_LINES])
        if len(changed) > WORD_LINES:
            shown += f" and {len(changed) - WORD_LINES} more"
        pulse = f"A_CLK at E2{step['pulse']:+.3f} ns" if step["pulse"] >= 0 else "no A_CLK"
        key = (pulse, step["pins"], shown)
        if groups and groups[-1][0] == key and groups[-1][2] == step["offset"] - sweep_step(sweep):
            groups[-1][2] = step["offset"]
        else:
            groups.append([key, step["offset"], step["offset"]])
    for (pulse, pins, shown), first, last in groups:
        when = f"E2{first / 1000:+.3f}" + (f"..{last / 1000:+.3f}" if last != first else "")
        lines.append(f"    reset at {when} ns ({pulse}, in window: {pins}): {shown}")
    return passed, summary, lines


def simulate(kind, config, sources, defines, work, expected_steps, specify):
    name = f"{kind} {config['label']}"
    binary = work / f"{kind}.vvp"
    options = ["-g2012", "-s", "mem_reset_tb", "-o", str(binary)] + (["-gspecify"] if specify else [])
    run(["iverilog"] + options + defines + [str(source) for source in sources], work / f"{kind}_compile.log")
    log = work / f"{kind}_run.log"
    run(["vvp", "-n", str(binary.resolve())], log, cwd=work)
    return judge(name, *parse_run(log), expected_steps, config["target"], specify, log)


def synthesize(config, rtl_sources, kit, settings, period, work):
    netlist = work / f"{config['wrapper']}.v"
    sdf = work / f"{config['wrapper']}.sdf"
    env = dict(os.environ, MEM_RESET_TOP=config["wrapper"], MEM_RESET_MASKED=str(config["masked"]),
               MEM_RESET_SOURCES=" ".join(str(source) for source in rtl_sources),
               MEM_RESET_CELL_LIB=str(kit["cell_lib"]), MEM_RESET_MACRO_LIB=str(config["macro_lib"]),
               MEM_RESET_DONT_USE=settings["DONT_USE"], MEM_RESET_TIE_HIGH=settings["TIE_HIGH"],
               MEM_RESET_TIE_LOW=settings["TIE_LOW"],
               MEM_RESET_ABC_DELAY_PS=str(round(period * 1000 - float(settings["ABC_MARGIN_PS"]))),
               MEM_RESET_NETLIST=str(netlist), MEM_RESET_LIBS=f"{kit['cell_lib']} {config['macro_lib']}",
               MEM_RESET_PERIOD=str(period), MEM_RESET_SDF=str(sdf))
    here = Path(__file__).resolve().parent
    run(["yosys", "-q", "-c", str(here / "synth.tcl")], work / "synth.log", env=env)
    run([kit["sta"], "-no_init", "-no_splash", "-threads", "1", "-exit", str(here / "write_sdf.tcl")],
        work / "sdf.log", env=env)
    if not sdf.exists():
        raise TestError(f"no SDF written, see {work / 'sdf.log'}")
    return netlist, sdf


def config_setup(config, args, period, sweep):
    work = Path(args.work) / config["tag"]
    work.mkdir(parents=True, exist_ok=True)
    rtl_dir = Path(args.rtl)
    rtl_sources = [rtl_dir / f"{config['wrapper']}.sv"] + [rtl_dir / name for name in COMMON_RTL]
    design = [f"-DWRAPPER={config['wrapper']}", f"-DADDR_WIDTH={config['addr_width']}",
              f"-DMASKED={config['masked']}", f"-DTARGET={config['target']}", f"-DPERIOD={period}",
              f"-DSTART_PS={sweep[0]}", f"-DSTOP_PS={sweep[1]}", f"-DSTEP_PS={sweep[2]}"]
    return work, rtl_sources, design


def check_rtl(config, args, kit, settings, period, sweep):
    here = Path(__file__).resolve().parent
    work, rtl_sources, design = config_setup(config, args, period, sweep)
    windows, width = config["liberty_windows"]
    (work / "rtl_windows.txt").write_text(window_text(windows, width) + "\n")
    defines = design + window_defines(windows, width) + ["-DFUNCTIONAL", f"-DGCLK_DELAY={RTL_GCLK_DELAY}"]
    sources = [here / "mem_reset_tb.sv", here / "clock_gate.v"] + rtl_sources + [config["macro_model"], kit["sram_core"]]
    return window_text(windows, width), *simulate("rtl", config, sources, defines, work, sweep[3], specify=False)


def check_netlist(config, args, kit, settings, period, sweep):
    here = Path(__file__).resolve().parent
    work, rtl_sources, design = config_setup(config, args, period, sweep)
    netlist, sdf = synthesize(config, rtl_sources, kit, settings, period, work)

    # the macro's windows at the netlist's slews, from the Liberty where the SDF has none
    found, sdf_width = sdf_windows(sdf, "u_macro")
    windows, width = config["liberty_windows"]
    windows = dict(windows, **found)
    width = sdf_width if sdf_width is not None else width
    (work / "netlist_windows.txt").write_text(window_text(windows, width) + "\n")

    annotated = work / f"{config['wrapper']}_icarus.sdf"
    icarus_sdf(sdf, annotated)
    defines = design + window_defines(windows, width) + ["-DNETLIST", f'-DSDF_FILE="{annotated.resolve()}"']
    sources = [here / "mem_reset_tb.sv", netlist, config["macro_model"], kit["sram_core"]] + kit["cells"]
    return window_text(windows, width), *simulate("netlist", config, sources, defines, work, sweep[3], specify=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder holding the wrappers, the BIST collar and the clock gate")
    parser.add_argument("--work", default="build/mem_reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--flow-config", default="flow/config.mk")
    parser.add_argument("--start", type=float, default=-1.0, help="first reset time after E2 (ns)")
    parser.add_argument("--stop", type=float, default=1.5, help="last reset time after E2 (ns)")
    parser.add_argument("--step", type=float, default=0.05, help="step of the reset time (ns)")
    args = parser.parse_args()

    started = time.time()
    rows = []
    failures = []
    try:
        for tool in ("iverilog", "vvp", "yosys"):
            if shutil.which(tool) is None:
                raise TestError(f"{tool} not found on PATH")
        sta = shutil.which("sta") or shutil.which("openroad")
        if sta is None:
            raise TestError("neither sta nor openroad found on PATH")
        if "PDK_ROOT" not in os.environ:
            raise TestError("PDK_ROOT is not set")
        refs = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        kit = {"sta": sta,
               "cell_lib": refs / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib",
               "cells": [refs / "sg13g2_stdcell/verilog/sg13g2_udp.v", refs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"],
               "sram_core": refs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"}
        settings = flow_settings(args.flow_config)
        clocks = json.loads(Path(args.design).read_text())["clocks"]
        period = next(clock["period_ns"] for clock in clocks if clock["port"] == "clk")

        start, stop, step = (round(value * 1000) for value in (args.start, args.stop, args.step))
        if step <= 0 or stop < start:
            raise TestError("the sweep needs --step > 0 and --stop >= --start")
        if max(-start, stop) > period * 500 - 500:
            raise TestError(f"the sweep must stay within {period / 2 - 0.5:.2f} ns of E2")
        sweep = (start, stop, step, (stop - start) // step + 1)

        configs = []
        for wrapper, addr_width in WRAPPERS:
            size = wrapper.split("_")[-1]
            macro = f"RM_IHPSG13_1P_{size}_c2_bm_bist"
            for masked in (1, 0):
                configs.append({"wrapper": wrapper, "addr_width": addr_width, "masked": masked,
                                "label": f"{wrapper} MASKED={masked}", "tag": f"{wrapper}_masked{masked}",
                                "target": TARGET >> (9 - addr_width),
                                "macro_model": refs / f"sg13g2_sram/verilog/{macro}.v",
                                "macro_lib": refs / f"sg13g2_sram/lib/{macro}_{CORNER}.lib"})
        needed = [kit["cell_lib"], kit["sram_core"]] + kit["cells"]
        needed += [Path(args.rtl) / name for name in COMMON_RTL]
        for config in configs:
            needed += [config["macro_model"], config["macro_lib"], Path(args.rtl) / f"{config['wrapper']}.sv"]
        for path in needed:
            if not Path(path).exists():
                raise TestError(f"{path} does not exist")
        for config in configs:
            config["liberty_windows"] = liberty_windows(config["macro_lib"])

        work = Path(args.work)
        if Path(__file__).resolve().is_relative_to(work.resolve()):
            raise TestError(f"{work} holds this script and is not a work folder")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        print(f"rtl {Path(args.rtl).resolve()}, reset from E2{start / 1000:+.3f} to E2{stop / 1000:+.3f} ns "
              f"in {step} ps steps, clk period {period} ns")

        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            futures = [(kind, config, pool.submit(check, config, args, kit, settings, period, sweep))
                       for config in configs for kind, check in (("rtl", check_rtl), ("netlist", check_netlist))]
            for kind, config, future in futures:
                try:
                    rows.append((kind, config["label"]) + tuple(future.result()))
                except Exception as error:
                    failures.append(f"{kind} {config['label']}: {error}")
    except (TestError, OSError, ValueError, KeyError, StopIteration) as error:
        failures.append(str(error))

    for kind, label, windows, passed, summary, lines in rows:
        print(f"{kind:<8} {label:<26} {'pass' if passed else 'FAIL'}  {summary}")
        for line in lines:
            print(line)
    for kind, label, windows, passed, summary, lines in rows:
        if label == rows[0][1]:
            print(f"{kind} windows of {label}: {windows}")
    for failure in failures:
        print(f"mem-reset: {failure}")
    passed = sum(row[3] for row in rows)
    failed = len(rows) - passed + len(failures)
    if not rows and not failures:
        failed = 1
    print(f"run time {time.time() - started:.0f} s")
    print(f"{'PASS' if failed == 0 else 'FAIL'}: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
