#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "fast")
# The flow's own rules give the nominal SPEF of the layout. The kit's minimum, nominal and maximum sets
# are extracted afresh.
KIT_RULES = {"min": "ihp-sg13g2.min.magic.rules", "kit_nom": "ihp-sg13g2.nom.magic.rules",
             "max": "ihp-sg13g2.max.magic.rules"}
# The kit's sets read far more capacitance than the flow's rules, so their spread is also applied to the
# nominal SPEF: nom_max and nom_min scale its resistance and capacitance by the ratio of the kit's
# maximum and minimum totals to its nominal ones.
SCALED = {"nom_max": "max", "nom_min": "min"}
RC_ORDER = ("nominal", "nom_max", "nom_min", "kit_nom", "max", "min")
ENDPOINTS = 3

# Same steps as the final stage, with only the rules changed.
EXTRACT_TCL = r"""
source flow/load.tcl
read_db $results/6_final.odb
source $env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $env(RULES)
write_spef $env(SPEF)
"""

# Same steps as the flow's routed timing, with the SPEF given.
TIMING_TCL = r"""
set corners $env(CORNER)
source flow/load.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $env(CONSTRAINTS_DIR)/$env(DESIGN)_$env(MODE).sdc
source $env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $env(SPEF)
report_parasitic_annotation -report_unannotated

set summary [open $env(SUMMARY) w]
puts $summary "setup_wns [sta::worst_slack -max]"
puts $summary "setup_tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
puts $summary "hold_tns [sta::total_negative_slack -min]"
foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count $env(ENDPOINTS) \
        -endpoint_path_count 1]
    foreach path [lrange $paths 0 [expr {$env(ENDPOINTS) - 1}]] {
        puts $summary [list ${kind}_end [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
}
puts $summary done
close $summary
"""

SUMMARY_NUMBERS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


class SpreadError(Exception):
    pass


# SESSIONS

def run_layout(command, script, out, name, variables):
    tcl = os.path.join(out, f"{name}.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(out, f"{name}.log")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command + [tcl], stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **variables})
    with open(log) as handle:
        text = handle.read()
    if result.returncode or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise SpreadError(f"{name} failed, see {log}")
    return time.time() - started


def check_annotation(log):
    # The flops' Q_N outputs are left open and are listed as unannotated drivers. Any other pin there,
    # or a partly annotated driver, is a net that the SPEF misses.
    with open(log) as handle:
        lines = handle.read().splitlines()
    found = [index for index, line in enumerate(lines) if re.match(r"Found \d+ unannotated drivers\.", line)]
    partial = [line for line in lines if re.match(r"Found \d+ partially unannotated drivers\.", line)]
    if len(found) != 1 or len(partial) != 1:
        raise SpreadError(f"{log} holds no annotation report")
    if int(partial[0].split()[1]):
        raise SpreadError(f"{log}: {partial[0]}")
    count = int(lines[found[0]].split()[1])
    pins = [line.strip() for line in lines[found[0] + 1:found[0] + 1 + count]]
    missed = [pin for pin in pins if not pin.endswith("/Q_N")]
    if len(pins) != count or missed:
        raise SpreadError(f"{log}: {len(missed)} unannotated drivers beside the open Q_N pins, "
                          f"first {missed[:3]}")


def read_summary(path):
    if not os.path.exists(path):
        raise SpreadError(f"{path} is missing")
    result = {"setup_end": [], "hold_end": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "done":
        raise SpreadError(f"{path} is cut short")
    for line in lines[:-1]:
        key, _, rest = line.partition(" ")
        try:
            if key in SUMMARY_NUMBERS:
                result[key] = float(rest)
            elif key in ("setup_end", "hold_end"):
                slack, endpoint, startpoint = rest.split(" ", 2)
                result[key].append((float(slack), endpoint.strip("{}"), startpoint.strip("{}")))
            else:
                raise ValueError(key)
        except ValueError:
            raise SpreadError(f"{path}: cannot read '{line}'")
    for key in SUMMARY_NUMBERS:
        if key not in result:
            raise SpreadError(f"{path} gives no {key}")
    if not result["setup_end"] or not result["hold_end"]:
        raise SpreadError(f"{path} lists no endpoint")
    return result


# SPEF

def spef_totals(path):
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
                nets += 1
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                resistance += float(line.split()[-1])
    if not nets or not resistance:
        raise SpreadError(f"{path} holds no parasitics")
    return nets, capacitance, resistance


def scale_spef(source, target, capacitance, resistance):
    section = None
    with open(source) as reader, open(target + ".part", "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * capacitance:.6g}"
                line = " ".join(fields) + "\n"
            elif line.startswith("*CAP"):
                section = capacitance
            elif line.startswith("*RES"):
                section = resistance
            elif line.startswith("*"):
                section = None
            elif section and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * section:.6g}"
                line = " ".join(fields) + "\n"
            writer.write(line)
    os.replace(target + ".part", target)


# TABLE

def difference(value, reference):
    return "-" if reference is None else f"{(value - reference) * 1000:+.0f}"


def table(results, modes):
    lines = [f"{'mode':<6} {'corner':<6} {'RC':<8} {'setup WNS':>10} {'vs nom':>7} {'vs kit':>7} {'setup TNS':>10} "
             f"{'hold WNS':>9} {'vs nom':>7} {'vs kit':>7}",
             f"{'':<6} {'':<6} {'':<8} {'(ns)':>10} {'(ps)':>7} {'(ps)':>7} {'(ns)':>10} {'(ns)':>9} {'(ps)':>7} {'(ps)':>7}"]
    for mode in modes:
        for corner in CORNERS:
            nominal = results[mode, corner, "nominal"]
            kit = results[mode, corner, "kit_nom"]
            for rc in RC_ORDER:
                row = results[mode, corner, rc]
                own = kit if rc in KIT_RULES else {"setup_wns": None, "hold_wns": None}
                lines.append(f"{mode:<6} {corner:<6} {rc:<8} {row['setup_wns']:>10.3f} "
                             f"{difference(row['setup_wns'], nominal['setup_wns']):>7} "
                             f"{difference(row['setup_wns'], own['setup_wns']):>7} {row['setup_tns']:>10.3f} "
                             f"{row['hold_wns']:>9.3f} {difference(row['hold_wns'], nominal['hold_wns']):>7} "
                             f"{difference(row['hold_wns'], own['hold_wns']):>7}")
    return "\n".join(lines)


def endpoints(results, modes):
    lines = []
    for mode in modes:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            for rc in RC_ORDER:
                for slack, endpoint, startpoint in results[mode, corner, rc][f"{check}_end"]:
                    lines.append(f"{mode:<6} {corner:<5} {rc:<8} {check:<5} {slack:>8.3f}  {endpoint}  from {startpoint}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Slack of the routed block with the kit's minimum, nominal and "
                                                 "maximum RC rules against the flow's nominal extraction.")
    parser.add_argument("--layout-command", required=True, help="command line that runs a layout Tcl script")
    parser.add_argument("--layout", required=True, help="folder with 6_final.odb and 6_final.spef")
    parser.add_argument("--rules", required=True, help="folder with the kit's *.magic.rules")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="elko_mic")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    command = shlex.split(args.layout_command)
    layout = os.path.abspath(args.layout)
    overlay = os.path.join(out, "threads.tcl")
    with open(overlay, "w") as handle:
        handle.write(f"set layout_threads {args.threads}\n")
    common = {"RESULTS_DIR": layout, "REPORTS_DIR": out, "SETTINGS_OVERLAY": overlay, "DESIGN": args.design}

    try:
        for path in [os.path.join(layout, name) for name in ("6_final.odb", "6_final.spef")] + \
                [os.path.join(args.rules, name) for name in KIT_RULES.values()]:
            if not os.path.exists(path):
                raise SpreadError(f"{path} is missing")
        spefs = {"nominal": os.path.join(layout, "6_final.spef")}
        spefs.update({rc: os.path.join(out, f"{rc}.spef") for rc in KIT_RULES})

        # EXTRACTION
        with ThreadPoolExecutor(args.jobs) as pool:
            jobs = {rc: pool.submit(run_layout, command, EXTRACT_TCL, out, f"extract_{rc}",
                                    {**common, "RULES": os.path.join(args.rules, name),
                                     "SPEF": spefs[rc]})
                    for rc, name in KIT_RULES.items()}
            for rc, job in jobs.items():
                print(f"extraction {rc}: {job.result():.0f} s")
        totals = {rc: spef_totals(spefs[rc]) for rc in ("nominal", *KIT_RULES)}
        for scaled, rc in SCALED.items():
            factors = [totals[rc][index] / totals["kit_nom"][index] for index in (1, 2)]
            spefs[scaled] = os.path.join(out, f"{scaled}.spef")
            scale_spef(spefs["nominal"], spefs[scaled], *factors)
            totals[scaled] = spef_totals(spefs[scaled])
            print(f"{scaled}: nominal SPEF with capacitance x{factors[0]:.4f}, resistance x{factors[1]:.4f}")

        # TIMING
        cases = [(mode, corner, rc) for mode in args.modes for corner in CORNERS for rc in RC_ORDER]
        with ThreadPoolExecutor(args.jobs) as pool:
            jobs = {case: pool.submit(run_layout, command, TIMING_TCL, out, "timing_{}_{}_{}".format(*case),
                                      {**common, "MODE": case[0], "CORNER": case[1], "SPEF": spefs[case[2]],
                                       "ENDPOINTS": str(ENDPOINTS),
                                       "SUMMARY": os.path.join(out, "timing_{}_{}_{}.txt".format(*case))})
                    for case in cases}
            seconds = sum(job.result() for job in jobs.values())
        print(f"timing: {len(cases)} sessions, {seconds:.0f} s in all")

        results = {}
        for case in cases:
            name = "timing_{}_{}_{}".format(*case)
            check_annotation(os.path.join(out, f"{name}.log"))
            results[case] = read_summary(os.path.join(out, f"{name}.txt"))
    except (SpreadError, OSError, ValueError) as error:
        print(f"FAIL rc spread: {error}")
        return 1

    _, capacitance, resistance = totals["nominal"]
    text = table(results, args.modes)
    text += "\n\nworst endpoints\n" + endpoints(results, args.modes)
    text += "\n\nnet totals  capacitance (pF)    resistance (kohm)\n"
    for rc in RC_ORDER:
        nets, rc_capacitance, rc_resistance = totals[rc]
        text += (f"{rc:<8} {nets:>7} nets {rc_capacitance:>9.1f} {rc_capacitance / capacitance:>6.3f} "
                 f"{rc_resistance / 1000:>9.1f} {rc_resistance / resistance:>6.3f}\n")
    with open(os.path.join(out, "rc_spread.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
