import hashlib
import json
import os
import re
import sys

config_path = os.environ.get("FLOW_CONFIG", "flow/config.mk")
design_path = os.environ.get("DESIGN_JSON", "design.json")

# STEPS
# Each step names its results in the order that the flow writes them, and its own inputs. An
# input is a file, a section of the configuration (a heading in capitals), or a variable of the
# command line. A step's stamp also covers the step before it.
design = json.load(open(design_path))
# The final drop's own tree and routing settings count in its stamps only, so that the base's
# stamps stay those of the database that it was built with.
drop = os.environ.get("FLOW_VARIANT", "").startswith("satd8")
drop_tree = ["@FINAL DROP CLOCK TREE"] if drop else []
drop_routing = ["@FINAL DROP ROUTING"] if drop else []
rtl = design["files"] + design.get("inc", [])
STEPS = [
    ("1_synth", ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
                 "1_synth.odb", "1_synth.sdc"],
     [design_path, *rtl, "flow/synth.tcl", "flow/func.sdc",
      "@DESIGN", "@MACROS", "@CORNERS", "@SYNTHESIS", "$DONT_USE_CELLS"]),
    ("2_floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_1_floorplan.pins", "2_floorplan.sdc",
                     "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl", "2_3_floorplan_tapcell.odb",
                     "2_4_floorplan_pdn.odb", "2_floorplan.odb"],
     ["flow/floorplan.tcl", "flow/macros.tcl", "flow/pdn.tcl", "flow/scan_swap.tcl", "flow/set_rc.tcl",
      "@FLOORPLAN"]),
    ("3_1_place_gp_skip_io", ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl"],
     ["flow/pin_restore.tcl", "@PLACEMENT"]),
    ("3_3_place_gp", ["3_3_place_gp.odb", "3_4_place_resized.odb"],
     ["flow/scan_stitch.tcl"]),
    ("3_5_place_dp", ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
     ["flow/place_repair.tcl", "flow/supply_check.tcl", "@DETAILED PLACEMENT"]),
    ("4_cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     ["flow/clock_prepare.tcl", "flow/clock_finish.tcl", "@CLOCK TREE", *drop_tree]),
    ("5_1_grt", ["5_1_grt.odb", "5_1_grt.sdc"],
     ["flow/grt_layers.tcl", "flow/grt_finish.tcl", "@ROUTING", *drop_routing]),
    ("5_2_route", ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
     []),
    ("6_final", ["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc", "LOG/6_report.log",
                 "6_final.def", "6_final.v", "6_final.spef", "6_final.gds"],
     []),
]


def section(name):
    text = open(config_path).read()
    match = re.search(r"^# %s\n(.*?)(?=^# [A-Z][A-Z ]*\n|\Z)" % re.escape(name), text, re.M | re.S)
    if not match:
        sys.exit("stage_stamps: %s has no section %s" % (config_path, name))
    return match.group(1).encode()


def stamps():
    previous = b""
    for name, results, inputs in STEPS:
        digest = hashlib.sha1(previous)
        for item in inputs:
            if item.startswith("@"):
                content = section(item[1:])
            elif item.startswith("$"):
                content = os.environ.get(item[1:], "").encode()
            else:
                content = open(item, "rb").read()
            digest.update(item.encode() + b"\0" + content + b"\0")
        previous = digest.hexdigest().encode()
        yield name, results, previous.decode()


def path(results_dir, result):
    if result.startswith("LOG/"):
        return os.path.join(results_dir.replace("/results/", "/logs/"), result[4:])
    return os.path.join(results_dir, result)


def reuse(results_dir):
    changed = False
    for name, results, stamp in stamps():
        stamp_path = os.path.join(results_dir, name + ".sha1")
        saved = open(stamp_path).read().strip() if os.path.exists(stamp_path) else None
        if not changed and saved != stamp:
            changed = True
            if any(os.path.exists(path(results_dir, result)) for result in results):
                print("stage_stamps: inputs of %s changed, restarting there" % name)
        if changed:
            for result in results:
                if os.path.exists(path(results_dir, result)):
                    os.remove(path(results_dir, result))
            if os.path.exists(stamp_path):
                os.remove(stamp_path)
        else:
            # Results are touched in the order of the flow, so that its own date rules see them
            # as newer than a fresh checkout.
            for result in results:
                if os.path.exists(path(results_dir, result)):
                    os.utime(path(results_dir, result))


def record(results_dir, last):
    for name, results, stamp in stamps():
        if not os.path.exists(path(results_dir, results[-1])):
            break
        with open(os.path.join(results_dir, name + ".sha1"), "w") as stamp_file:
            stamp_file.write(stamp + "\n")
        if name == last:
            break


if __name__ == "__main__":
    mode, results_dir = sys.argv[1:3]
    if mode == "reuse":
        reuse(results_dir)
    elif mode == "record":
        record(results_dir, sys.argv[3] if len(sys.argv) > 3 else None)
    else:
        sys.exit("stage_stamps: unknown mode %s" % mode)
