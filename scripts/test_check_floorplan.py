import json
import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).with_name("check_floorplan.py")


def bank(index, y, orient):
    return {"name": f"g_bank[{index}].u_bank.u_macro", "master": "RM_IHPSG13_2P_256x32_c2_bm_bist",
            "orient": orient, "box": [942.0, y, 1644.83, y + 136.97]}


def placed_partition():
    banks = [bank(0, 26.46, "MX"), bank(1, 245.70, "R0"), bank(2, 700.0, "MX"), bank(3, 918.0, "R0")]
    blockages = []
    for macro in banks:
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] == "MX":
            blockages.append({"box": [x0 - 20, y0 - 20, x1 + 20, y1], "soft": False})
        else:
            blockages.append({"box": [x0 - 20, y0, x1 + 20, y1 + 20], "soft": False})
    pins = [
        {"name": "desc_data[0]", "layer": "Metal2", "box": [30.0, 0.0, 30.2, 1.0]},
        {"name": "res_data[0]", "layer": "Metal4", "box": [200.0, 0.0, 200.2, 1.0]},
        {"name": "bcast_data[0]", "layer": "Metal2", "box": [800.0, 0.0, 800.2, 1.0]},
        {"name": "cfg_level[0]", "layer": "Metal4", "box": [860.0, 0.0, 860.2, 1.0]},
        {"name": "clk", "layer": "Metal4", "box": [1630.0, 0.0, 1630.2, 1.0]},
    ]
    chains = [{"in": f"scan_in[{i}]", "out": f"scan_out[{i}]", "flops": 1200, "last": f"flop_{i}",
               "last_is_sync_first_stage": False} for i in range(4)]
    return {"design": "filter_partition", "die": [0, 0, 1670.4, 1096.2], "core": [4.8, 3.78, 1665.6, 1092.42],
            "cells": 60000, "cell_area_um2": 690000.0, "placeable_area_um2": 1325000.0, "utilization_pct": 52.08,
            "signal_layers": "Metal2-Metal5", "macros": banks, "blockages": blockages, "pins": pins,
            "chains": chains}


def run(report, stage="3_place"):
    folder = pathlib.Path(tempfile.mkdtemp())
    path = folder / f"{stage}.json"
    path.write_text(json.dumps(report))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


class CheckFloorplanTest(unittest.TestCase):
    def test_good_partition_passes(self):
        result = run(placed_partition())
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_low_utilization_fails(self):
        report = placed_partition()
        report["utilization_pct"] = 44.0
        result = run(report, stage="6_final")
        self.assertEqual(result.returncode, 1)
        self.assertIn("utilization", result.stdout)

    def test_pin_off_spine_edge_fails(self):
        report = placed_partition()
        report["pins"][0]["box"] = [0.0, 500.0, 1.0, 500.2]
        self.assertIn("spine edge", run(report).stdout)

    def test_turned_bank_fails(self):
        report = placed_partition()
        report["macros"][1]["orient"] = "R180"
        self.assertIn("expected R0", run(report).stdout)

    def test_missing_keepout_fails(self):
        report = placed_partition()
        report["blockages"].pop()
        self.assertIn("keep-out", run(report).stdout)

    def test_signal_layer_above_metal5_fails(self):
        report = placed_partition()
        report["signal_layers"] = "Metal2-TopMetal1"
        self.assertIn("above Metal5", run(report).stdout)

    def test_short_chain_count_fails(self):
        report = placed_partition()
        report["chains"][3]["out"] = ""
        self.assertIn("3 complete scan chains", run(report).stdout)

    def test_chain_ending_on_synchronizer_fails(self):
        report = placed_partition()
        report["chains"][0]["last_is_sync_first_stage"] = True
        self.assertIn("synchronizer", run(report).stdout)

    def test_unplaced_design_needs_only_upper_bound(self):
        report = placed_partition()
        report["utilization_pct"] = 46.0
        self.assertEqual(run(report, stage="3_place_gp").returncode, 0)
        report["utilization_pct"] = 55.0
        self.assertEqual(run(report, stage="3_place").returncode, 1)


if __name__ == "__main__":
    unittest.main()
