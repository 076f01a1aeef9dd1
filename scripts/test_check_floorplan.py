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


def partition_macro(name, orient, x, y):
    return {"name": name, "master": "filter_partition", "orient": orient, "box": [x, y, x + 1891.2, y + 1186.92]}


def staging_macro(pair, index, orient, x, y):
    return {"name": f"u_staging.g_pair\\[{pair}\\].g_macro\\[{index}\\].u_memory.u_macro",
            "master": "RM_IHPSG13_1P_256x64_c2_bm_bist", "orient": orient, "box": [x, y, x + 784.48, y + 118.78]}


def staging_halos(macros, halo=10.0):
    blockages = []
    for macro in macros:
        if macro["master"] != "RM_IHPSG13_1P_256x64_c2_bm_bist":
            continue
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] == "MX":
            blockages.append({"box": [x0 - halo, y0 - halo, x1 + halo, y1], "soft": False})
            blockages.append({"box": [x0, y1, x1, y1 + 3.78], "soft": False})
        else:
            blockages.append({"box": [x0 - halo, y0, x1 + halo, y1 + halo], "soft": False})
    return blockages


def move_staging(report, indices, dx, dy):
    for index in indices:
        shift(report["macros"][index], dx, dy)
    report["blockages"] = report["blockages"][:2] + staging_halos(report["macros"])


def placed_top():
    macros = [
        partition_macro("u_partition_nw", "R0", 4.8, 1855.98),
        partition_macro("u_partition_ne", "MY", 1925.76, 1855.98),
        partition_macro("u_partition_sw", "MX", 4.8, 3.78),
        partition_macro("u_partition_se", "R180", 1925.76, 3.78),
        staging_macro(0, 0, "MX", 1111.62, 1202.04),
        staging_macro(0, 1, "MX", 1926.66, 1202.04),
        staging_macro(1, 0, "R0", 1111.62, 1723.68),
        staging_macro(1, 1, "R0", 1926.66, 1723.68),
    ]
    blockages = [{"box": [1896.0, 3.78, 1925.76, 1190.7], "soft": False},
                 {"box": [1896.0, 1855.98, 1925.76, 3042.9], "soft": False}] + staging_halos(macros)
    pins = [
        {"name": "desc_data[0]", "layer": "Metal3", "box": [0.0, 1212.86, 1.0, 1213.06]},
        {"name": "fill_data[0]", "layer": "TopMetal1", "box": [215.14, 3043.4, 216.78, 3046.68]},
        {"name": "req_valid", "layer": "TopMetal1", "box": [3605.5, 3043.4, 3607.14, 3046.68]},
        {"name": "pix_data[0]", "layer": "Metal3", "box": [3820.76, 1294.34, 3821.76, 1294.54]},
        {"name": "s_axi_araddr[0]", "layer": "TopMetal1", "box": [217.42, 0.0, 219.06, 3.28]},
        {"name": "clk", "layer": "Metal4", "box": [1910.78, 0.0, 1910.98, 1.0]},
    ]
    chains = [{"in": f"scan_in[{i}]", "out": f"scan_out[{i}]", "flops": 0, "last_is_sync_first_stage": False}
              for i in range(20)]
    return {"design": "jerboa_tfu", "die": [0.0, 0.0, 3821.76, 3046.68], "core": [4.8, 3.78, 3816.96, 3042.9],
            "utilization_pct": 55.46,
            "signal_layers": "Metal2-TopMetal1", "macros": macros, "blockages": blockages, "pins": pins,
            "chains": chains}


def partition_pins():
    pins = [
        {"name": "desc_data[0]", "layer": "Metal2", "box": [21.02, 0.0, 21.22, 1.0]},
        {"name": "bcast_addr_even[0]", "layer": "Metal2", "box": [933.5, 0.0, 933.7, 1.0]},
        {"name": "bcast_write_even", "layer": "Metal4", "box": [1070.78, 0.0, 1070.98, 1.0]},
        {"name": "cfg_level[0]", "layer": "Metal4", "box": [1081.82, 0.0, 1082.02, 1.0]},
        {"name": "clk", "layer": "Metal4", "box": [1856.54, 0.0, 1856.74, 1.0]},
    ]
    return {"design": "filter_partition", "die": [0.0, 0.0, 1891.2, 1186.92], "pins": pins}


def shift(macro, dx, dy):
    x0, y0, x1, y1 = macro["box"]
    macro["box"] = [x0 + dx, y0 + dy, x1 + dx, y1 + dy]


def run(report, stage="3_place"):
    folder = pathlib.Path(tempfile.mkdtemp())
    path = folder / f"{stage}.json"
    path.write_text(json.dumps(report))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def run_top(report, partition, stage="3_place", other_stages=None):
    build = pathlib.Path(tempfile.mkdtemp())
    path = build / "jerboa_tfu" / "reports" / f"{stage}.json"
    path.parent.mkdir(parents=True)
    path.write_text(json.dumps(report))
    inner = {stage: partition} if partition is not None else {}
    inner.update(other_stages or {})
    for inner_stage, inner_report in inner.items():
        inner_path = build / "filter_partition" / "reports" / f"{inner_stage}.json"
        inner_path.parent.mkdir(parents=True, exist_ok=True)
        inner_path.write_text(json.dumps(inner_report))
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

    def test_good_top_passes(self):
        result = run_top(placed_top(), partition_pins())
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_wide_partition_channel_fails(self):
        report = placed_top()
        shift(report["macros"][1], 10.0, 0.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("channel of 39.76 um between partitions", result.stdout)

    def test_short_spine_fails(self):
        report = placed_top()
        for partition in report["macros"][:2]:
            shift(partition, 0.0, -300.0)
        self.assertIn("spine of 365.28 um", run_top(report, partition_pins()).stdout)

    def test_soft_channel_blockage_fails(self):
        report = placed_top()
        report["blockages"][0]["soft"] = True
        self.assertIn("open to placement", run_top(report, partition_pins()).stdout)

    def test_turned_partition_fails(self):
        report = placed_top()
        report["macros"][2]["orient"] = "R0"
        self.assertIn("u_partition_sw is R0, expected MX", run_top(report, partition_pins()).stdout)

    def test_missing_staging_macro_fails(self):
        report = placed_top()
        report["macros"].pop()
        self.assertIn("3 staging macros, expected 4", run_top(report, partition_pins()).stdout)

    def test_turned_staging_macro_fails(self):
        report = placed_top()
        report["macros"][6]["orient"] = "MX"
        self.assertIn("is MX, expected R0", run_top(report, partition_pins()).stdout)

    def test_narrow_staging_channel_fails(self):
        report = placed_top()
        for macro in report["macros"][6:]:
            shift(macro, 0.0, -340.0)
        self.assertIn("staging pin channel of 62.86 um", run_top(report, partition_pins()).stdout)

    def test_staging_macro_outside_spine_fails(self):
        report = placed_top()
        shift(report["macros"][4], 0.0, -100.0)
        self.assertIn("is outside the spine", run_top(report, partition_pins()).stdout)

    def test_fill_pins_within_staging_span_fails(self):
        partition = partition_pins()
        for pin in partition["pins"][1:3]:
            pin["box"][0] += 200.0
            pin["box"][2] += 200.0
        result = run_top(placed_top(), partition)
        self.assertIn("u_partition_nw's fill pins lie within", result.stdout)
        self.assertIn("u_partition_ne's fill pins lie within", result.stdout)

    def test_top_pin_on_wrong_edge_fails(self):
        report = placed_top()
        report["pins"][0]["box"] = [300.0, 0.0, 300.2, 1.0]
        self.assertIn("desc_data[0] is on the bottom edge, expected left", run_top(report, partition_pins()).stdout)

    def test_partition_scan_pin_on_south_edge_fails(self):
        report = placed_top()
        report["pins"][0]["name"] = "scan_out[1]"
        report["pins"][0]["box"] = [1900.0, 0.0, 1900.2, 1.0]
        self.assertIn("scan_out[1] is on the bottom edge, expected left", run_top(report, partition_pins()).stdout)

    def test_missing_partition_report_fails(self):
        result = run_top(placed_top(), None)
        self.assertEqual(result.returncode, 1)
        self.assertIn("partition's 3_place report is missing", result.stdout)

    def test_narrow_east_staging_channel_fails(self):
        report = placed_top()
        shift(report["macros"][5], 0.0, 340.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("staging pin channel of 62.86 um at x 1926.66 um", result.stdout)

    def test_short_east_spine_fails(self):
        report = placed_top()
        shift(report["macros"][1], 0.0, -300.0)
        result = run_top(report, partition_pins())
        self.assertIn("spine of 365.28 um on the east side", result.stdout)
        self.assertNotIn("on the west side", result.stdout)

    def test_east_staging_macro_outside_east_spine_fails(self):
        report = placed_top()
        shift(report["macros"][3], 0.0, 100.0)
        result = run_top(report, partition_pins())
        self.assertIn(f"{report['macros'][5]['name']} is outside the spine on the east side", result.stdout)

    def test_partitions_swapped_west_and_east_fail(self):
        report = placed_top()
        report["macros"][0]["box"], report["macros"][1]["box"] = report["macros"][1]["box"], report["macros"][0]["box"]
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_partition_nw is not west of u_partition_ne", result.stdout)

    def test_partitions_swapped_upper_and_lower_fail(self):
        report = placed_top()
        report["macros"][1]["box"], report["macros"][3]["box"] = report["macros"][3]["box"], report["macros"][1]["box"]
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_partition_ne is not above u_partition_se", result.stdout)

    def test_overlapping_partitions_fail(self):
        report = placed_top()
        shift(report["macros"][1], -30.0, 0.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("channel of -0.24 um between partitions", result.stdout)

        report = placed_top()
        shift(report["macros"][3], -29.76, 0.0)
        self.assertIn("channel of 0.00 um between partitions", run_top(report, partition_pins()).stdout)

    def test_partition_without_fill_pins_fails(self):
        partition = partition_pins()
        partition["pins"] = [pin for pin in partition["pins"] if not pin["name"].startswith("bcast_")]
        result = run_top(placed_top(), partition)
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no bcast_ pins", result.stdout)
        self.assertNotIn("Traceback", result.stderr)

    def test_partition_die_away_from_origin_passes(self):
        partition = partition_pins()
        partition["die"] = [200.0, 0.0, 2091.2, 1186.92]
        for pin in partition["pins"]:
            pin["box"][0] += 200.0
            pin["box"][2] += 200.0
        result = run_top(placed_top(), partition)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_missing_partition_keeps_checking(self):
        report = placed_top()
        report["macros"].pop(3)
        shift(report["macros"][0], 0.0, -300.0)
        report["pins"][0]["box"] = [300.0, 0.0, 300.2, 1.0]
        result = run_top(report, partition_pins())
        self.assertIn("partitions ['u_partition_ne', 'u_partition_nw', 'u_partition_sw']", result.stdout)
        self.assertIn("spine of 365.28 um on the west side", result.stdout)
        self.assertIn("desc_data[0] is on the bottom edge, expected left", result.stdout)

    def test_missing_staging_macro_keeps_checking(self):
        report = placed_top()
        report["macros"].pop()
        report["pins"][0]["box"] = [300.0, 0.0, 300.2, 1.0]
        partition = partition_pins()
        for pin in partition["pins"][1:3]:
            pin["box"][0] += 200.0
            pin["box"][2] += 200.0
        result = run_top(report, partition)
        self.assertIn("3 staging macros, expected 4", result.stdout)
        self.assertIn("1 staging macros in the column at x 1926.66 um, expected 2", result.stdout)
        self.assertIn("u_partition_nw's fill pins lie within", result.stdout)
        self.assertIn("desc_data[0] is on the bottom edge, expected left", result.stdout)

    def test_square_top_fails(self):
        report = placed_top()
        report["die"][2] = 3046.68
        self.assertIn("aspect ratio 1.00", run_top(report, partition_pins()).stdout)

    # PARTITION CORNERS
    def test_staggered_partition_rows_fail(self):
        report = placed_top()
        for partition in report["macros"][2:4] + report["blockages"][:1]:
            shift(partition, -20.0, 0.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_partition_sw is -20.00, 0.00 um off the core's south-west corner", result.stdout)
        self.assertIn("u_partition_se is -20.00, 0.00 um off the core's south-east corner", result.stdout)

    def test_partition_below_core_fails(self):
        report = placed_top()
        shift(report["macros"][3], 0.0, -100.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_partition_se is 0.00, -100.00 um off the core's south-east corner", result.stdout)
        self.assertNotIn("u_partition_nw is", result.stdout)

    # CHANNEL BLOCKAGES
    def test_channel_open_beside_east_partition_fails(self):
        report = placed_top()
        shift(report["macros"][3], 0.0, 30.0)
        move_staging(report, [5], 0.0, 30.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("between u_partition_sw and u_partition_se is open to placement between y 3.78 and 1220.70 um",
                      result.stdout)

    def test_channel_blockage_short_of_core_edge_fails(self):
        report = placed_top()
        report["blockages"][0]["box"][1] = 50.0
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("between u_partition_sw and u_partition_se is open to placement between y 3.78 and 1190.70 um",
                      result.stdout)

    def test_channel_blocked_in_two_pieces_passes(self):
        report = placed_top()
        report["blockages"][1]["box"][3] = 2500.0
        report["blockages"].append({"box": [1896.0, 2500.0, 1925.76, 3042.9], "soft": False})
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 0, result.stdout)

    # STAGING HALOS
    def test_missing_staging_halo_fails(self):
        report = placed_top()
        report["blockages"].pop(2)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn(f"{report['macros'][4]['name']} lacks its 10 um halo", result.stdout)

    def test_narrow_staging_halo_fails(self):
        report = placed_top()
        report["blockages"] = report["blockages"][:2] + staging_halos(report["macros"], halo=5.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertEqual(result.stdout.count("lacks its 10 um halo"), 4)

    def test_soft_staging_halo_fails(self):
        report = placed_top()
        report["blockages"][7]["soft"] = True
        self.assertIn(f"{report['macros'][7]['name']} lacks its 10 um halo", run_top(report, partition_pins()).stdout)

    def test_blocked_staging_channel_fails(self):
        report = placed_top()
        report["blockages"].append({"box": [1500.0, 1400.0, 1600.0, 1500.0], "soft": False})
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("a hard blockage lies in the staging pin channel at x 1111.62 um", result.stdout)

    def test_second_row_blocked_on_lower_pin_edge_fails(self):
        report = placed_top()
        lower = next(m for m in report["macros"] if m["orient"] == "MX" and m["master"] == "RM_IHPSG13_1P_256x64_c2_bm_bist")
        x0, y0, x1, y1 = lower["box"]
        report["blockages"].append({"box": [x0, y1, x1, y1 + 2 * 3.78], "soft": False})
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("a hard blockage lies in the staging pin channel", result.stdout)

    def test_staging_row_away_from_spine_edge_fails(self):
        report = placed_top()
        move_staging(report, [4, 5], 0.0, 20.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn(f"21.34 um between {report['macros'][4]['name']}'s halo and the spine's edge", result.stdout)
        self.assertIn(f"21.34 um between {report['macros'][5]['name']}'s halo and the spine's edge", result.stdout)

    def test_narrow_staging_gap_fails(self):
        report = placed_top()
        move_staging(report, [5, 7], -10.0, 0.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("gap from x 1896.10 to 1916.66 um between the staging columns", result.stdout)

    def test_staging_gap_off_centre_line_fails(self):
        report = placed_top()
        move_staging(report, [4, 5, 6, 7], 20.0, 0.0)
        result = run_top(report, partition_pins())
        self.assertEqual(result.returncode, 1)
        self.assertIn("gap from x 1916.10 to 1946.66 um between the staging columns", result.stdout)
        self.assertNotIn("fill pins", result.stdout)

    # FILL PINS OF THE CHECKED STAGE
    def test_fill_pins_come_from_checked_stage(self):
        moved = partition_pins()
        for pin in moved["pins"][1:3]:
            pin["box"][0] += 200.0
            pin["box"][2] += 200.0
        result = run_top(placed_top(), moved, stage="6_final", other_stages={"3_place": partition_pins()})
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_partition_nw's fill pins lie within", result.stdout)

        result = run_top(placed_top(), partition_pins(), stage="6_final", other_stages={"3_place": moved})
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_partition_report_of_checked_stage_missing_fails(self):
        result = run_top(placed_top(), None, stage="6_final", other_stages={"3_place": partition_pins()})
        self.assertEqual(result.returncode, 1)
        self.assertIn("the partition's 6_final report is missing", result.stdout)

    def test_partition_report_of_other_outline_fails(self):
        partition = partition_pins()
        partition["die"][3] = 1100.0
        result = run_top(placed_top(), partition)
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_partition_se is 1891.20 x 1186.92 um, the partition's 3_place report 1891.20 x 1100.00 um",
                      result.stdout)


if __name__ == "__main__":
    unittest.main()
