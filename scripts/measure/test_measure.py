import hashlib
import json
import pathlib
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).parent
ROOT = HERE.parent.parent


def run(script, *args):
    result = subprocess.run([sys.executable, str(HERE / script), *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Folder:
    def __init__(self):
        self.path = pathlib.Path(tempfile.mkdtemp())

    def write(self, name, text):
        path = self.path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        return path


# UTILIZATION
def partition_facts(cell_area, halo=True):
    bank = {"name": "u_bank", "master": "bank", "orient": "R0", "placed": True,
            "box": [600.0, 100.0, 900.0, 300.0], "halo": None}
    blockages = [{"box": [580.0, 80.0, 920.0, 300.0], "soft": False}] if halo else []
    return {"design": "filter_partition", "die": [0, 0, 1000, 1000], "core": [0, 0, 1000, 1000], "cells": 1000,
            "cell_area_um2": cell_area, "macros": [bank], "blockages": blockages, "rows": []}


class Utilization(unittest.TestCase):
    def check(self, facts):
        return run("utilization.py", Folder().write("facts.json", json.dumps(facts)))

    def test_target_passes(self):
        code, out = self.check(partition_facts(0.52 * (1e6 - 340 * 220)))
        self.assertEqual(code, 0, out)
        self.assertIn("PASS utilization filter_partition: 52.00%", out)

    def test_full_partition_fails(self):
        code, out = self.check(partition_facts(0.60 * (1e6 - 340 * 220)))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL utilization filter_partition: 60.00%", out)

    def test_macro_without_keep_out_fails(self):
        code, out = self.check(partition_facts(0.52 * (1e6 - 300 * 200), halo=False))
        self.assertEqual(code, 1, out)
        self.assertIn("no keep-out", out)

    def test_missing_facts_fail(self):
        code, out = run("utilization.py", "/nonexistent/facts.json")
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL utilization", out)


# CHANNELS
def top_facts(channel, spine_gap):
    width, height, spine = 1000.0, 500.0, 400.0
    boxes = {"u_partition_sw": [0, 0, width, height], "u_partition_se": [width + channel, 0, 2 * width + channel, height],
             "u_partition_nw": [0, height + spine, width, 2 * height + spine],
             "u_partition_ne": [width + channel, height + spine, 2 * width + channel, 2 * height + spine]}
    macros = [{"name": name, "master": "filter_partition", "orient": "R0", "placed": True, "box": box, "halo": None}
              for name, box in boxes.items()]
    rows = [[0, height + spine_gap + 4 * i, 2 * width + channel, height + spine_gap + 4 * (i + 1)]
            for i in range(int((spine - 2 * spine_gap) / 4))]
    return {"design": "jerboa_tfu", "die": [0, 0, 2 * width + channel, 2 * height + spine], "core": [0, 0, 0, 0],
            "cells": 1, "cell_area_um2": 1.0, "macros": macros, "blockages": [], "rows": rows}


class Channels(unittest.TestCase):
    def check(self, facts):
        return run("channels.py", Folder().write("facts.json", json.dumps(facts)))

    def test_narrow_channels_pass(self):
        code, out = self.check(top_facts(29.76, 4.0))
        self.assertEqual(code, 0, out)
        self.assertIn("PASS channels jerboa_tfu: widest 29.76 um", out)

    def test_wide_channel_between_partitions_fails(self):
        code, out = self.check(top_facts(40.0, 4.0))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL channels jerboa_tfu: widest 40.00 um", out)

    def test_wide_channel_to_the_spine_fails(self):
        code, out = self.check(top_facts(29.76, 36.0))
        self.assertEqual(code, 1, out)
        self.assertIn("to the spine rows", out)

    def test_missing_partition_fails(self):
        facts = top_facts(29.76, 4.0)
        facts["macros"].pop()
        code, out = self.check(facts)
        self.assertEqual(code, 1, out)
        self.assertIn("3 instances of filter_partition", out)


# FILL PATH
LIBERTY = """
library (test) {
  cell (buf) { pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (flop) {
    pin (CLK) { clock : true; direction : input; }
    pin (D) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (Q) { direction : output; }
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "(SCE*SCD)+(SCE'*D)"; }
    test_cell () { ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; } }
  }
  cell (gate) { clock_gating_integrated_cell : "latch_posedge"; pin (GATE) { direction : input; } }
}
"""


def pipeline(stages, start, end, scan_net=None):
    """Netlist lines of a chain of flops from net start to net end, with a buffer after each."""
    lines, net = [], start
    for stage in range(stages):
        lines += [f"inst\tr{stage}\tflop\tcell", f"pin\tr{stage}\tD\tINPUT\t{net}", f"pin\tr{stage}\tCLK\tINPUT\tclk",
                  f"pin\tr{stage}\tQ\tOUTPUT\tq{stage}", f"inst\tb{stage}\tbuf\tcell",
                  f"pin\tb{stage}\tA\tINPUT\tq{stage}", f"pin\tb{stage}\tX\tOUTPUT\tx{stage}"]
        net = f"x{stage}"
    lines += [f"inst\tjoin\tbuf\tcell", f"pin\tjoin\tA\tINPUT\t{net}", f"pin\tjoin\tX\tOUTPUT\t{end}"]
    if scan_net:
        # A scan chain from the data onward must not count.
        lines += ["inst\tscan\tflop\tcell", f"pin\tscan\tSCD\tINPUT\t{start}", "pin\tscan\tQ\tOUTPUT\tscan_q",
                  "inst\tscan_next\tflop\tcell", "pin\tscan_next\tD\tINPUT\tscan_q",
                  "pin\tscan_next\tQ\tOUTPUT\tscan_r", "inst\tscan_last\tflop\tcell",
                  "pin\tscan_last\tD\tINPUT\tscan_r", f"pin\tscan_last\tQ\tOUTPUT\t{scan_net}"]
    return lines


def fill_netlists(top_stages, partition_stages, loop=False):
    folder = Folder()
    top = ["design\tjerboa_tfu", "inst\tu_staging\tstaging\tblock", "pin\tu_staging\tA_DOUT[0]\tOUTPUT\tread",
           "inst\tu_part\tfilter_partition\tblock", "pin\tu_part\tbcast_data[0]\tINPUT\tlaunch"]
    top += pipeline(top_stages, "read", "launch")
    partition = ["design\tfilter_partition", "port\tbcast_data[0]\tINPUT\tin", "inst\tu_bank\tbank\tblock",
                 "pin\tu_bank\tA_DIN[0]\tINPUT\twrite"]
    partition += pipeline(partition_stages, "in", "write", scan_net="write" if not loop else None)
    if loop:
        partition += ["inst\tback\tbuf\tcell", "pin\tback\tA\tINPUT\tq1", "pin\tback\tX\tOUTPUT\tin"]
    return (folder.write("top.tsv", "\n".join(top)), folder.write("partition.tsv", "\n".join(partition)),
            folder.write("cells.lib", LIBERTY))


class FillPath(unittest.TestCase):
    def check(self, *paths):
        top, partition, liberty = paths
        return run("fill_path.py", top, partition, "--liberty", liberty, "--staging", "staging", "--bank", "bank")

    def test_five_cycles_pass(self):
        code, out = self.check(*fill_netlists(2, 2))
        self.assertEqual(code, 0, out)
        self.assertIn("PASS fill path: 5 cycles", out)

    def test_seven_cycles_fail(self):
        code, out = self.check(*fill_netlists(2, 4))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL fill path: 7 cycles", out)

    def test_register_loop_fails(self):
        code, out = self.check(*fill_netlists(2, 3, loop=True))
        self.assertEqual(code, 1, out)
        self.assertIn("form a loop", out)

    def test_broken_path_fails(self):
        top, partition, liberty = fill_netlists(2, 2)
        partition.write_text(partition.read_text().replace("A_DIN[0]", "B_DIN[0]"))
        code, out = self.check(top, partition, liberty)
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL fill path: no bcast_data port", out)

    def test_missing_netlist_fails(self):
        top, partition, liberty = fill_netlists(2, 2)
        code, out = self.check(top, "/nonexistent/partition.tsv", liberty)
        self.assertEqual(code, 1, out)
        self.assertIn("is missing", out)


# STATIC IR DROP
def ir_run(folder, name, database, vdd, vss, status="fail"):
    items = [{"name": f"drop/{rail}", "status": status,
              "text": f"{share:.5g} % (at most 2), {12 * share:.3g} mV at u_cell (10, 20)"}
             for rail, share in (("VDD", vdd), ("VSS", vss))]
    report = {"name": name, "checks": {"ir": {"status": status, "items": items}},
              "inputs": {"layout.odb": hashlib.sha256(database.read_bytes()).hexdigest()}}
    folder.write(f"{name}/report.json", json.dumps(report))
    return folder.path / name


class IrDrop(unittest.TestCase):
    def setUp(self):
        self.folder = Folder()
        self.partition_db = self.folder.write("partition.odb", "partition layout")
        self.top_db = self.folder.write("top.odb", "top layout")

    def check(self, partition, top):
        return run("ir_drop.py", "--run", partition, self.partition_db, "--run", top, self.top_db)

    def test_shared_limit_passes(self):
        code, out = self.check(ir_run(self.folder, "filter_partition", self.partition_db, 1.9, 1.2),
                               ir_run(self.folder, "jerboa_tfu", self.top_db, 0.9, 0.7))
        self.assertEqual(code, 0, out)
        self.assertIn("PASS static IR drop VDD: 2.8%", out)

    def test_sum_over_the_limit_fails(self):
        code, out = self.check(ir_run(self.folder, "filter_partition", self.partition_db, 1.9, 2.2),
                               ir_run(self.folder, "jerboa_tfu", self.top_db, 0.9, 0.9))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL static IR drop VSS: 3.1%", out)

    def test_run_on_another_layout_fails(self):
        code, out = self.check(ir_run(self.folder, "filter_partition", self.top_db, 1.0, 1.0),
                               ir_run(self.folder, "jerboa_tfu", self.top_db, 0.5, 0.5))
        self.assertEqual(code, 1, out)
        self.assertIn("another layout", out)

    def test_unmeasured_drop_fails(self):
        partition = ir_run(self.folder, "filter_partition", self.partition_db, 1.0, 1.0)
        report = json.loads((partition / "report.json").read_text())
        report["checks"]["ir"]["items"][1] = {"name": "drop/VSS", "status": "error", "text": "VSS is not in one piece"}
        (partition / "report.json").write_text(json.dumps(report))
        code, out = self.check(partition, ir_run(self.folder, "jerboa_tfu", self.top_db, 0.5, 0.5))
        self.assertEqual(code, 1, out)
        self.assertIn("not a measured figure", out)

    def test_missing_run_fails(self):
        code, out = self.check(self.folder.path / "nothing", ir_run(self.folder, "jerboa_tfu", self.top_db, 0.5, 0.5))
        self.assertEqual(code, 1, out)
        self.assertIn("report.json is missing", out)


# CURRENT DENSITY
TECH = """
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.2 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal2
"""
GRID = "\n".join(["design\tfilter_partition", "net\tVDD\tPOWER",
                  "wire\tVDD\tMetal1\t0.0\t9.78\t100.0\t10.22",
                  "wire\tVDD\tMetal2\t49.0\t0.0\t51.0\t100.0",
                  "via\tVDD\tMetal1\tMetal2\t2\t49.0\t9.78\t51.0\t10.22",
                  "pin\tVDD\tMetal1\t20.0\t9.0\t21.0\t11.0"])
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


def current_run(database, rail, via, header=HEADER):
    folder = Folder()
    folder.write("run/report.json", json.dumps({"inputs": {"layout.odb": hashlib.sha256(database.read_bytes()).hexdigest()}}))
    rows = [header, f"Metal1,10.0,10.0,Metal1,30.0,10.0,{rail}", f"Metal1,49.5,10.0,Metal2,50.0,10.0,{via}",
            "Metal1,20.2,10.0,Metal1,20.7,9.5,1e-3"]
    folder.write("run/ir/VDD.current.csv", "\n".join(rows))
    return folder.write("grid.tsv", GRID), folder.write("tech.lef", TECH), folder.path / "run"


class CurrentDensity(unittest.TestCase):
    def setUp(self):
        self.database = Folder().write("layout.odb", "layout")

    def check(self, grid, lef, folder):
        return run("current_density.py", grid, folder, "--lef", lef, "--database", self.database)

    def test_grid_within_limits_passes(self):
        code, out = self.check(*current_run(self.database, 3e-4, 6e-4))
        self.assertEqual(code, 0, out)
        self.assertIn("PASS current density filter_partition VDD: worst 75.0% of the limit", out)

    def test_narrow_rail_fails(self):
        code, out = self.check(*current_run(self.database, 5e-4, 6e-4))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL current density filter_partition VDD: worst 113.6% of the limit, wire on Metal1", out)

    def test_via_over_its_cut_limit_fails(self):
        code, out = self.check(*current_run(self.database, 3e-4, 1e-3))
        self.assertEqual(code, 1, out)
        self.assertIn("via Via1 at (50, 10), 1 mA through 2 cuts", out)

    def test_other_format_fails(self):
        code, out = self.check(*current_run(self.database, 3e-4, 6e-4, header="from,to,amps"))
        self.assertEqual(code, 1, out)
        self.assertIn("header", out)

    def test_missing_currents_fail(self):
        grid, lef, folder = current_run(self.database, 3e-4, 6e-4)
        (folder / "ir" / "VDD.current.csv").unlink()
        code, out = self.check(grid, lef, folder)
        self.assertEqual(code, 1, out)
        self.assertIn("VDD.current.csv is missing", out)


# CLOCK SLEW
SLEWS = "clk\tclk\t0.12\t0.10\nu_root/X\tclk\t0.35\t0.31\nu_flop/CLK\tclk\t0.42\t0.38\n"


class ClockSlew(unittest.TestCase):
    def check(self, sdc, slews):
        folder = Folder()
        return run("clock_slew.py", "filter_partition", "--run", "func", "slow", folder.write("func.sdc", sdc),
                   folder.write("slews.tsv", slews) if slews is not None else folder.path / "none.tsv")

    def test_tree_within_limit_passes(self):
        code, out = self.check("set_max_transition 0.5 -clock_path [get_clocks clk]\n", SLEWS)
        self.assertEqual(code, 0, out)
        self.assertIn("PASS clock slew filter_partition func slow: worst 0.420 ns", out)

    def test_slow_sink_fails(self):
        code, out = self.check("set_max_transition -clock_path 0.4 [all_clocks]\n", SLEWS)
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL clock slew filter_partition func slow: worst 0.420 ns at u_flop/CLK, 1 pins over", out)

    def test_data_path_limit_does_not_apply(self):
        code, out = self.check("set_max_transition 0.3 -data_path [get_clocks clk]\n", SLEWS)
        self.assertEqual(code, 0, out)
        self.assertIn("no clock-path limit", out)

    def test_unread_limit_fails(self):
        code, out = self.check("set_max_transition $limit -clock_path [get_clocks clk]\n", SLEWS)
        self.assertEqual(code, 1, out)
        self.assertIn("cannot read", out)

    def test_missing_slews_fail(self):
        code, out = self.check("set_max_transition 0.5 -clock_path [get_clocks clk]\n", None)
        self.assertEqual(code, 1, out)
        self.assertIn("is missing", out)


# MAKE TARGETS
class MissingLayouts(unittest.TestCase):
    """Every measurement fails, with a FAIL line, when its layout is missing."""

    def test_every_target_fails(self):
        folder = Folder().path
        settings = [f"MEASURE_DIR={folder}", f"MEASURE_PARTITION_DB={folder}/none.odb", f"MEASURE_TOP_DB={folder}/none.odb",
                    f"MEASURE_PARTITION_RUN={folder}/none", f"MEASURE_TOP_RUN={folder}/none"]
        for target in ("measure-utilization", "measure-channels", "measure-fill-path", "measure-ir",
                       "measure-current-filter_partition", "measure-current-jerboa_tfu",
                       "measure-clock-slew-filter_partition", "measure-clock-slew-jerboa_tfu"):
            with self.subTest(target=target):
                result = subprocess.run(["make", "--no-print-directory", target, *settings], cwd=ROOT,
                                        capture_output=True, text=True)
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertRegex(result.stdout, r"(?m)^FAIL ", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
