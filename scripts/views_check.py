#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

# A model that reads better than flat timing hides a miss at the top, so that side has the tight bound.
# A model that reads worse only costs the top some margin.
OPTIMISM_NS = 0.020
PESSIMISM_NS = 0.050
CORNERS = ("slow", "typ", "fast")
CLOCK_PORTS = ("clk", "ring_clk", "jtag_tck")
UNCONSTRAINED = 1e20

# The flat session writes its constraints back out, so that the wrapper reads exactly what the block was
# timed with, and lists the clock arrival at each reference pin of the port budgets.
# The SPEF is read before the constraints, as sign-off does, because the port budgets pick their reference
# register by the clock arrivals at the time they are read. Without wires that pick fell on an SRAM clock
# pin 0.13 ns ahead of the mean arrival at the fast corner.
FLAT_TCL = r"""
sta::set_thread_count $env(THREADS)
read_liberty $env(CELL_LIB)
foreach lib $env(MACRO_LIBS) { read_liberty $lib }
read_verilog $env(NETLIST)
link_design $env(DESIGN)
set ::clock_tree_built 1
read_spef $env(SPEF)
read_sdc $env(SDC)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_sdc $env(OUT)/flat_$env(CORNER).sdc
set channel [open $env(OUT)/flat_$env(CORNER).sdc]
set written [read $channel]
close $channel
set channel [open $env(OUT)/flat_$env(CORNER)_references.txt w]
foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $written]] {
    regexp {\{([^\}]+)\}} $pin -> name
    set pin [get_pins $name]
    puts $channel [list $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $channel

set channel [open $env(OUT)/flat_$env(CORNER)_ports.txt w]
foreach port [get_ports *] {
    puts $channel [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
"""

MODEL_TCL = r"""
read_liberty $env(CELL_LIB)
read_liberty $env(MODEL)
read_verilog $env(OUT)/wrapper.v
link_design $env(DESIGN)_top
read_sdc $env(OUT)/model_$env(CORNER).sdc
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set channel [open $env(OUT)/model_$env(CORNER)_ports.txt w]
foreach port [get_ports *] {
    puts $channel [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
"""


class CheckError(Exception):
    pass


# WRAPPER

def model_ports(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("cell (")
    if start < 0:
        raise CheckError(f"{path} holds no cell")
    ranges = {}
    for name, body in re.findall(r'type \("([^"]+)"\) \{(.*?)\}', text[:start], re.S):
        first = re.search(r"bit_from : (\d+)", body).group(1)
        last = re.search(r"bit_to : (\d+)", body).group(1)
        ranges[name] = f"[{first}:{last}]"
    ports = []
    for match in re.finditer(r'^\s*(bus|pin)\("([^"]+)"\)\s*\{', text[start:], re.M):
        kind, name = match.groups()
        body = text[start + match.end():start + match.end() + 300]
        if kind == "pin" and "[" in name:
            continue
        direction = re.search(r"direction : (\w+);", body).group(1)
        width = ranges[re.search(r"bus_type : (\w+);", body).group(1)] if kind == "bus" else ""
        ports.append((name, direction, width))
    if not ports:
        raise CheckError(f"{path} has no pins")
    return ports


def write_wrapper(path, design, ports):
    lines = [f"module {design}_top ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in ports]
    lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CONSTRAINTS

def held_ports(flat_sdc):
    constant = set()
    unlatched = set()
    with open(flat_sdc) as handle:
        commands = re.sub(r"\\\n", " ", handle.read()).splitlines()
        for line in commands:
            ports = re.findall(r"get_ports \{([^}]+)\}", line)
            if line.startswith("set_case_analysis"):
                constant.update(" ".join(ports).split())
            elif line.startswith("set_max_delay") and "-ignore_clock_latency" in line and " -from [get_ports" in line:
                unlatched.update(" ".join(ports).split())
    return constant, unlatched


def model_constraints(flat_sdc, references, path):
    # A budget that counts from a register's clock pin starts from that register's late arrival for
    # setup and its early arrival for hold. The wrapper has no such register, so the arrival goes into
    # the delay itself.
    arrivals = {}
    with open(references) as handle:
        for line in handle:
            name, early, late = line.rsplit(None, 2)
            arrivals[name.strip("{}")] = (float(early), float(late))
    pattern = re.compile(r"(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]+)\}\] (.*)")
    lines = []
    with open(flat_sdc) as handle:
        for line in handle:
            if line.startswith("current_design"):
                continue
            match = pattern.match(line)
            if match:
                command, direction, value, options, pin, ports = match.groups()
                if pin not in arrivals:
                    raise CheckError(f"no arrival for reference pin {pin}")
                early, late = arrivals[pin]
                shift = late if " -max" in f" {options}" else early
                value = float(value) + (shift if direction == "input" else -shift)
                line = f"{command} {value:.4f} {options} {ports}\n"
            elif "get_pins" in line or "get_cells" in line or "get_nets" in line:
                raise CheckError(f"the constraints name an inner object: {line.strip()}")
            lines.append(line)
    with open(path, "w") as handle:
        handle.writelines(lines)


# SESSIONS

def run_sta(script, out, name, variables):
    tcl = os.path.join(out, f"{name}.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(out, f"{name}.log")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", tcl], stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **variables})
    with open(log) as handle:
        text = handle.read()
    if result.returncode or re.search(r"^Error", text, re.M):
        raise CheckError(f"{name} failed, see {log}")
    return time.time() - started


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, direction, setup, hold = line.rsplit(None, 3)
            slacks[name.strip("{}")] = (direction, number(setup), number(hold))
    if not slacks:
        raise CheckError(f"{path} lists no ports")
    return slacks


def number(text):
    return UNCONSTRAINED if text == "INF" else float(text)


# COMPARISON

def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(flat, model, constant, unlatched, optimism, pessimism):
    if set(flat) != set(model):
        raise CheckError(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")
    rows = {}
    misses = []
    apart = []
    for port in sorted(flat):
        if port in CLOCK_PORTS or port in constant:
            continue
        direction, *flat_slacks = flat[port]
        _, *model_slacks = model[port]
        for check, flat_slack, model_slack in zip(("setup", "hold"), flat_slacks, model_slacks):
            # A bound that ignores clock latency cannot be held by the model, whose arcs count from the
            # clock pin and so take the insertion delay off. Such ports are listed apart.
            if port in unlatched and check == "setup":
                apart.append((port, flat_slack, model_slack))
                continue
            flat_open = flat_slack >= UNCONSTRAINED
            model_open = model_slack >= UNCONSTRAINED
            if flat_open and model_open:
                continue
            if flat_open != model_open:
                misses.append(f"{port} {check}: constrained only in the {'model' if flat_open else 'flat'} timing")
                continue
            difference = model_slack - flat_slack
            key = (group_of(port), check)
            row = rows.setdefault(key, {"ports": 0, "flat": flat_slack, "model": model_slack, "worst": 0.0,
                                        "at": port, "better": difference, "at_better": port,
                                        "worse": difference, "at_worse": port})
            row["ports"] += 1
            row["flat"] = min(row["flat"], flat_slack)
            row["model"] = min(row["model"], model_slack)
            if abs(difference) >= abs(row["worst"]):
                row["worst"] = difference
                row["at"] = port
            if difference > row["better"]:
                row["better"] = difference
                row["at_better"] = port
            if difference < row["worse"]:
                row["worse"] = difference
                row["at_worse"] = port
            if difference > optimism or -difference > pessimism:
                misses.append(f"{port} {check}: model {model_slack:.4f} ns, flat {flat_slack:.4f} ns, "
                              f"difference {difference * 1000:+.1f} ps")
    return rows, misses, apart


def table(corner, rows, apart):
    lines = [f"{corner}: slack by port group (ns), difference model minus flat (ps)",
             f"  {'group':<16} {'check':<6} {'ports':>5} {'flat':>9} {'model':>9} {'worst':>8}  at port"]
    for (group, check), row in sorted(rows.items()):
        lines.append(f"  {group:<16} {check:<6} {row['ports']:>5} {row['flat']:>9.4f} {row['model']:>9.4f} "
                     f"{row['worst'] * 1000:>+8.1f}  {row['at']}")
    for check in ("setup", "hold"):
        kept = [row for (group, kind), row in rows.items() if kind == check]
        if kept:
            better = max(kept, key=lambda row: row["better"])
            worse = min(kept, key=lambda row: row["worse"])
            lines.append(f"  {corner} {check}: model at most {better['better'] * 1000:+.1f} ps ({better['at_better']}) "
                         f"and {worse['worse'] * 1000:+.1f} ps ({worse['at_worse']}) from flat")
    for port, flat_slack, model_slack in apart:
        lines.append(f"  not compared, {port} setup bound ignores clock latency: flat {flat_slack:.4f} ns, "
                     f"model {model_slack:.4f} ns")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Port slack through the timing model against flat timing.")
    parser.add_argument("--views", required=True, help="folder with DESIGN_CORNER.lib")
    parser.add_argument("--layout", help="folder with 6_final.v and 6_final.spef")
    parser.add_argument("--spef", help="SPEF of the flat timing, with {views}, {design} and {corner} filled in "
                        "(default: the layout's 6_final.spef)")
    parser.add_argument("--flat", help="folder of an earlier run whose flat reports are reused")
    parser.add_argument("--sdc", default="constraints/elko_mic_func.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="elko_mic")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--optimism", type=float, default=OPTIMISM_NS, help="ns the model may read better")
    parser.add_argument("--pessimism", type=float, default=PESSIMISM_NS, help="ns the model may read worse")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    if not args.layout and not args.flat:
        parser.error("give --layout or --flat")

    os.makedirs(args.out, exist_ok=True)
    flat_dir = args.flat or args.out
    report = []
    misses = []
    try:
        for corner in args.corners:
            name = corner.upper()
            libraries = {"CELL_LIB": os.environ[f"CELL_LIB_{name}"], "MACRO_LIBS": os.environ[f"MACRO_LIBS_{name}"],
                         "DESIGN": args.design, "CORNER": corner, "THREADS": args.threads}
            model_lib = os.path.join(args.views, f"{args.design}_{corner}.lib")
            if not os.path.exists(model_lib):
                raise CheckError(f"{model_lib} is missing")

            # FLAT
            if not args.flat:
                spef = os.path.join(args.layout, "6_final.spef") if args.spef is None else \
                    args.spef.format(views=args.views, design=args.design, corner=corner)
                if not os.path.exists(spef):
                    raise CheckError(f"{spef} is missing")
                seconds = run_sta(FLAT_TCL, args.out, f"flat_{corner}", {
                    **libraries, "OUT": args.out, "SDC": args.sdc,
                    "NETLIST": os.path.join(args.layout, "6_final.v"),
                    "SPEF": spef})
                print(f"{corner}: flat timing {seconds:.0f} s")

            # MODEL IN A WRAPPER
            write_wrapper(os.path.join(args.out, "wrapper.v"), args.design, model_ports(model_lib))
            model_constraints(os.path.join(flat_dir, f"flat_{corner}.sdc"),
                              os.path.join(flat_dir, f"flat_{corner}_references.txt"),
                              os.path.join(args.out, f"model_{corner}.sdc"))
            seconds = run_sta(MODEL_TCL, args.out, f"model_{corner}", {
                **libraries, "OUT": args.out, "MODEL": model_lib})
            print(f"{corner}: model timing {seconds:.0f} s")

            constant, unlatched = held_ports(os.path.join(flat_dir, f"flat_{corner}.sdc"))
            rows, corner_misses, apart = compare(read_slacks(os.path.join(flat_dir, f"flat_{corner}_ports.txt")),
                                                 read_slacks(os.path.join(args.out, f"model_{corner}_ports.txt")),
                                                 constant, unlatched, args.optimism, args.pessimism)
            if not rows:
                raise CheckError(f"no port is timed at {corner}")
            report.append(table(corner, rows, apart))
            misses += [f"{corner} {miss}" for miss in corner_misses]
    except (CheckError, KeyError, OSError) as error:
        print(f"FAIL views check could not run: {error}")
        return 1

    text = "\n\n".join(report)
    text += (f"\n\ntolerance: the model may read {args.optimism * 1000:.0f} ps better or {args.pessimism * 1000:.0f} ps "
             f"worse than flat timing, model {args.views}\n")
    text += "".join(f"FAIL {miss}\n" for miss in misses)
    text += f"views check {'FAILED' if misses else 'passed'}: {len(misses)} port checks beyond the tolerance\n"
    with open(os.path.join(args.out, "views_check.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
