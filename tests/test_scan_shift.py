#!/usr/bin/env python3
"""scripts/scan_shift.py must pass intact chains and fail on every planted fault."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")
PLACED = os.environ.get("SCAN_SIM_ODB", os.path.join(ROOT, "build/flow/results/asap7/thurso_rbu/base/3_place.odb"))


def small_netlist():
    """Sixteen short chains in the shape that the flow stitches."""
    ports = ["clk", "hclk", "rst_n", "hresetn", "test_mode", "scan_en", "core0_req_valid",
             "core0_req_ready", "scan_in", "scan_out"]
    lines = [f"module thurso_rbu ({', '.join(ports)});",
             " input clk;", " input hclk;", " input rst_n;", " input hresetn;", " input test_mode;",
             " input scan_en;", " input core0_req_valid;", " output core0_req_ready;",
             " input [15:0] scan_in;", " output [15:0] scan_out;", "",
             " wire \\u_gate.gated_clk ;", " wire tree_clk;", " wire [127:0] ram_data;"]
    cells = []
    for chain in range(16):
        length = 3 + chain % 3
        clock = "hclk" if chain == 15 else "clk"
        if chain == 3:
            clock = "\\u_gate.gated_clk "
        if chain == 4:
            clock = "tree_clk"
        lines.append(f" wire chain{chain}_in;")
        cells.append(f" BUFx2_ASAP7_75t_L chain{chain}_in_buffer (.A(scan_in[{chain}]), .Y(chain{chain}_in));")
        source = f"chain{chain}_in"
        for flop in range(length):
            lines += [f" wire chain{chain}_q{flop};", f" wire chain{chain}_d{flop};"]
            if chain == 1 and flop == 1:
                lines.append(" wire chain1_inverted;")
                cells.append(f" INVx1_ASAP7_75t_SL chain1_inverter (.A({source}), .Y(chain1_inverted));")
                source = "chain1_inverted"
            if chain == 2 and flop == 2:
                lines.append(" wire chain2_held;")
                cells.append(f" HB1xp67_ASAP7_75t_R chain2_hold (.A({source}), .Y(chain2_held));")
                source = "chain2_held"
            cells.append(f" NAND2xp5_ASAP7_75t_L chain{chain}_logic{flop} (.A(chain{chain}_q{flop}), "
                         f".B(core0_req_valid), .Y(chain{chain}_d{flop}));")
            cells.append(f" SDFHx1_ASAP7_75t_L chain{chain}_flop{flop} (.CLK({clock}),\n"
                         f"    .QN(chain{chain}_q{flop}),\n    .D(chain{chain}_d{flop}),\n"
                         f"    .SE(scan_en),\n    .SI({source}));")
            source = f"chain{chain}_q{flop}"
        cells.append(f" BUFx2_ASAP7_75t_L chain{chain}_out_buffer (.A({source}), .Y(scan_out[{chain}]));")
    cells += [" ICGx1_ASAP7_75t_L \\u_gate.u_icg  (.ENA(1'b0), .GCLK(\\u_gate.gated_clk ), .SE(scan_en), .CLK(clk));",
              " BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(tree_clk));",
              " AND2x2_ASAP7_75t_L ready_logic (.A(chain0_q0), .B(ram_data[5]), .Y(core0_req_ready));",
              " fakeram_256x128 \\u_bank0.u_table.u_macro  (.we_in(1'b0), .ce_in(1'b0), .clk(clk),"
              " .addr_in(8'b0), .wd_in({ram_data[127:1], 1'b1}), .rd_out(ram_data));",
              " TAPCELL_ASAP7_75t_L TAP_0 ();"]
    return "\n".join(lines + [""] + cells + ["endmodule", ""])


class SmallNetlistTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="scan_shift_")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_check(self, text, *arguments, env=None):
        path = os.path.join(self.folder, "netlist.v")
        with open(path, "w") as handle:
            handle.write(text)
        return subprocess.run([sys.executable, CHECK, "--netlist", path, "--work", self.folder, *arguments],
                              capture_output=True, text=True, env=env, timeout=600)

    def plant(self, old, new):
        text = small_netlist()
        self.assertEqual(text.count(old), 1, old)
        return text.replace(old, new)

    def test_intact_chains_pass(self):
        result = self.run_check(small_netlist())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("SCAN SHIFT PASS: 16 chains, 63 flops", result.stdout)
        self.assertRegex(result.stdout, r"\n +1  clk +4 +5  inverted\n")
        self.assertRegex(result.stdout, r"\n +15  hclk +3 +3  inverted\n")

    def test_rewired_scan_input_fails(self):
        text = self.plant(".SI(chain4_q1)", ".SI(chain5_q1)")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain5_flop1 feeds 2 scan inputs", result.stdout)
        self.assertIn("error: 2 scan flops are on no chain, among them chain4_flop0, chain4_flop1", result.stdout)

    def test_tied_scan_input_fails(self):
        text = self.plant(".SI(chain6_q0)", ".SI(1'b0)")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain 6 is broken at the scan input of chain6_flop1: it comes from constant 0",
                      result.stdout)

    def test_unconnected_scan_output_fails(self):
        text = self.plant(".Y(scan_out[9])", ".Y()")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain 9 is broken at scan_out[9]: it comes from undriven net scan_out[9]",
                      result.stdout)

    def test_mixed_clocks_fail(self):
        text = self.plant(" SDFHx1_ASAP7_75t_L chain15_flop1 (.CLK(hclk),", " SDFHx1_ASAP7_75t_L chain15_flop1 (.CLK(clk),")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain 15: chain15_flop1 is clocked by clk, the chain must hold only hclk flops",
                      result.stdout)

    def test_crossed_chains_fail(self):
        text = self.plant("(.A(scan_in[10]), .Y(chain10_in))", "(.A(scan_in[11]), .Y(chain10_in))")
        text = text.replace("(.A(scan_in[11]), .Y(chain11_in))", "(.A(scan_in[10]), .Y(chain11_in))")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain 10 starts at scan_in[11], not at scan_in[10]", result.stdout)
        self.assertIn("error: chain 11 starts at scan_in[10], not at scan_in[11]", result.stdout)

    def test_two_drivers_fail(self):
        text = self.plant(" BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(tree_clk));",
                          " BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(tree_clk));\n"
                          " BUFx2_ASAP7_75t_L extra_buffer (.A(hclk), .Y(tree_clk));")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: net tree_clk has two drivers", result.stdout)

    def test_inverted_clock_fails(self):
        text = self.plant(" BUFx4_ASAP7_75t_L clock_buffer", " INVx3_ASAP7_75t_L clock_buffer")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain 4: chain4_flop0 is clocked by clk falling, the chain must hold only clk flops",
                      result.stdout)

    def test_tied_clock_fails(self):
        text = self.plant(" BUFx4_ASAP7_75t_L clock_buffer (.A(clk),", " BUFx4_ASAP7_75t_L clock_buffer (.A(1'b0),")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain 4: chain4_flop0 is clocked by no clock (constant 0)", result.stdout)

    def test_reset_that_stops_the_shift_fails(self):
        # The clock gate's test enable taken from rst_n instead of scan_en:
        # the chain behind it stops whenever the bench drives rst_n low.
        text = self.plant(".GCLK(\\u_gate.gated_clk ), .SE(scan_en)", ".GCLK(\\u_gate.gated_clk ), .SE(rst_n)")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"chain 3")

    def test_buffer_loop_fails(self):
        text = self.plant("(.A(scan_in[12]), .Y(chain12_in))", "(.A(chain12_in), .Y(chain12_in))")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: chain 12 is broken at the scan input of chain12_flop0: it comes from a loop at net "
                      "chain12_in", result.stdout)

    def test_plain_register_fails(self):
        text = self.plant("SDFHx1_ASAP7_75t_L chain8_flop0 (.CLK(clk),\n    .QN(chain8_q0),\n    .D(chain8_d0),\n"
                          "    .SE(scan_en),\n    .SI(chain8_in));",
                          "DFFHQNx1_ASAP7_75t_L chain8_flop0 (.CLK(clk),\n    .QN(chain8_q0),\n    .D(chain8_d0));")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("error: register chain8_flop0 (DFFHQNx1_ASAP7_75t_L) is not a scan flop", result.stdout)

    def test_scan_enable_tied_low_fails_in_simulation(self):
        text = small_netlist()
        flop = re.search(r"chain7_flop1 \(.*?\.SE\(scan_en\)", text, re.S)
        text = text[:flop.start()] + flop.group().replace(".SE(scan_en)", ".SE(1'b0)") + text[flop.end():]
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertNotIn("error: chain 7 is broken", result.stdout)
        self.assertRegex(result.stdout, r"error: chain 7: \d+ of \d+ bits differ")
        self.assertIn("chain 6: ", result.stdout)
        self.assertIn("SCAN SHIFT FAIL: 1 chains shift wrongly", result.stdout)

    def test_unreadable_line_fails(self):
        text = self.plant(" TAPCELL_ASAP7_75t_L TAP_0 ();", " always @(posedge clk) tree_clk <= clk;")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"SCAN SHIFT FAIL: netlist .* line \d+: unexpected character '@'")

    def test_cell_without_model_fails(self):
        text = self.plant(" BUFx4_ASAP7_75t_L clock_buffer", " CKBUFx4_ASAP7_75t_L clock_buffer")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("SCAN SHIFT FAIL: no simulation model for cell CKBUFx4_ASAP7_75t_L (clock_buffer)",
                      result.stdout)

    def test_pin_missing_from_model_fails(self):
        text = self.plant(" BUFx4_ASAP7_75t_L clock_buffer (.A(clk),", " BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .EN(scan_en),")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("SCAN SHIFT FAIL: cell BUFx4_ASAP7_75t_L has no pin EN (clock_buffer)", result.stdout)

    def test_missing_simulator_fails(self):
        empty = os.path.join(self.folder, "bin")
        os.mkdir(empty)
        result = self.run_check(small_netlist(), env=dict(os.environ, PATH=empty))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("SCAN SHIFT FAIL: iverilog is not installed", result.stdout)

    def test_time_out_fails(self):
        result = self.run_check(small_netlist(), "--timeout", "0.01")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("timed out after 0.01 s", result.stdout)


class PlacedNetlistTest(unittest.TestCase):
    def test_rewired_scan_input_fails(self):
        self.assertTrue(os.path.exists(PLACED), f"{PLACED} is missing: run the flow first")
        with tempfile.TemporaryDirectory(prefix="scan_shift_") as folder:
            netlist = os.path.join(folder, "placed.v")
            script = os.path.join(folder, "write.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {{{PLACED}}}\nwrite_verilog {{{netlist}}}\n")
            subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                           check=True, capture_output=True, timeout=600)
            with open(netlist) as handle:
                text = handle.read()

            # The 100th scan flop takes its scan input from the 200th one's output.
            flops = list(re.finditer(r" SDFHx\w+ (\S+) +\((.*?)\);", text, re.S))
            self.assertGreater(len(flops), 200)
            victim, donor = flops[100], flops[200]
            output = re.search(r"\.QN\(([^()]+)\)", donor.group(2)).group(1)
            body = re.sub(r"\.SI\([^()]+\)", f".SI({output})", victim.group(2))
            self.assertNotEqual(body, victim.group(2))
            broken = text[:victim.start(2)] + body + text[victim.end(2):]
            with open(netlist, "w") as handle:
                handle.write(broken)
            result = subprocess.run([sys.executable, CHECK, "--netlist", netlist, "--work", folder],
                                    capture_output=True, text=True, timeout=1800)
        self.assertEqual(result.returncode, 1, result.stdout)
        donor_name = donor.group(1).lstrip("\\")
        self.assertIn(f"error: {donor_name} feeds 2 scan inputs", result.stdout)
        self.assertIn("structural errors", result.stdout)


if __name__ == "__main__":
    unittest.main()
