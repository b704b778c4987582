#!/usr/bin/env python3
"""scripts/check_layout.py must fail on broken figures and on a broken database."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_layout.py")
RESULTS = os.environ.get("FLOW_RESULTS", os.path.join(ROOT, "build/flow/results/asap7/thurso_rbu/base"))
DATABASE = os.environ.get("LAYOUT_TEST_DB", os.path.join(RESULTS, "6_final.odb"))
SCRATCH = os.path.join(ROOT, "build", "layout_checks")

# Output of check_layout.tcl for a small design that meets every target.
# The SLVT decaps would put the share at 44% if physical-only cells counted.
GOOD = """\
database /designs/good.odb
section cells
macro fakeram_256x128 BLOCK 8 2400.0000
physical TAPCELL_ASAP7_75t_R CORE_WELLTAP 100 10.0000
physical DECAPx10_ASAP7_75t_SL CORE_SPACER 500 200.0000
standard BUFx2_ASAP7_75t_L CORE 700 100.0000
standard NAND2xp5_ASAP7_75t_SL CORE 200 30.0000
standard HB1xp67_ASAP7_75t_L CORE 50 3.0000
hold_named BUFx2_ASAP7_75t_R CORE 50 3.0000
end cells
section layers
routed_nets 3
layer clock M5 4 1 clk
layer signal M2 10 3 net_a
layer signal M7 2 1 net_b
layer supply M9 20 2 VDD
end layers
section parasitics
parasitics spef /designs/good.spef
end parasitics
section clock
instances register 2
instances clock_gate 1
instances sram 1
instances tree 1
pin register r1/CLK 40.0
pin register r2/CLK 55.5
pin clock_gate g1/CLK 30.0
pin sram m1/clk 59.9
pin tree clkbuf_1/A 45.0
end clock
section hold
endpoint r1/D 4.9000 clk
endpoint r2/D 5.0000 clk
endpoint r2/SI -3.0000 clk
endpoint r2/SI -1.0000 clk
end hold
section transition
net n1 95.0 r1/D
net n2 90.0 r2/D
end transition
done
"""

# A broken copy of a database: SLVT twins for 30% of the standard cells,
# cells renamed as hold buffers past 10% of the area, one SRAM clock pin and
# 200 register clock pins behind a weak buffer far away, and a signal wire
# on M8.
BREAK = r"""
read_db $::env(BROKEN_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set standard {}
set flops {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend standard $inst
  set total [expr {$total + [$master getWidth] * [$master getHeight]}]
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  }
}

# SLVT twins
set swapped 0
foreach inst $standard {
  if {$swapped > 0.3 * [llength $standard]} {
    break
  }
  if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}

# Hold buffers by name
set renamed 0.0
set index 0
foreach inst [lreverse $standard] {
  if {$renamed > 0.1 * $total} {
    break
  }
  set master [$inst getMaster]
  $inst rename "hold_fault_[incr index]"
  set renamed [expr {$renamed + [$master getWidth] * [$master getHeight]}]
}

# Weak clock buffer
set macro [$block findInst u_bank0.u_table.u_macro]
set clock_pin [$macro findITerm clk]
set clock_net [$clock_pin getNet]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] clock_fault_buffer]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [expr {[$core yMax] - 2000}]
$buffer setPlacementStatus PLACED
set weak_net [odb::dbNet_create $block clock_fault_net]
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $weak_net
$clock_pin disconnect
$clock_pin connect $weak_net
foreach flop [lrange $flops 0 199] {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $weak_net
}

# Signal wire on M8
set net [[[lindex $flops end] findITerm D] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [$core xMin] [$core yMin]
$encoder addPoint [expr {[$core xMin] + 4000}] [$core yMin]
$encoder end

puts "broken: $swapped cells on SLVT, $index renamed hold*, net [$net getName] on M8"
write_db $::env(BROKEN_OUT)
"""


def run_check(*arguments):
    return subprocess.run([sys.executable, CHECK, *arguments], cwd=ROOT, capture_output=True, text=True)


class FiguresTest(unittest.TestCase):
    """The judgement, on hand-made output of the Tcl script."""

    def judge(self, text, *arguments):
        os.makedirs(SCRATCH, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=SCRATCH) as folder:
            facts = os.path.join(folder, "facts.txt")
            with open(facts, "w") as output:
                output.write(text)
            result = run_check("--facts", facts, "--out", folder, "--stage", "6_final", *arguments)
            report = None
            if os.path.exists(os.path.join(folder, "b0_candidates.rpt")):
                with open(os.path.join(folder, "b0_candidates.rpt")) as rpt:
                    report = rpt.read()
        return result, report

    def broken(self, old, new, count=1):
        self.assertIn(old, GOOD)
        return GOOD.replace(old, new, count)

    def assert_fails(self, text, message, *arguments):
        result, _ = self.judge(text, *arguments)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(message, result.stdout)

    def test_good_figures_pass(self):
        result, report = self.judge(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("SLVT share: 200 of 1000 standard cells (20.00%,", result.stdout)
        self.assertIn("6.00 um2, which is 4.41% of the 136.00 um2", result.stdout)
        self.assertIn("B0 candidates: 2 endpoints with hold slack under 5 ps at FF, 1 data nets over 90 ps",
                      result.stdout)
        self.assertIn("r2/SI", report)

    def test_slvt_share_over_25_percent_fails(self):
        text = self.broken("NAND2xp5_ASAP7_75t_SL CORE 200", "NAND2xp5_ASAP7_75t_SL CORE 300")
        self.assert_fails(text, "FAIL SLVT share: 27.27% of standard cells is over 25%")

    def test_unknown_flavour_fails(self):
        text = self.broken("BUFx2_ASAP7_75t_L CORE", "BUFx2_ASAP7_75t_Q CORE")
        self.assert_fails(text, "FAIL SLVT share: 1 masters of no known flavour")

    def test_hold_delay_cells_over_8_percent_fail(self):
        text = self.broken("HB1xp67_ASAP7_75t_L CORE 50 3.0000", "HB1xp67_ASAP7_75t_L CORE 50 9.0000")
        self.assert_fails(text, "FAIL hold cells: 8.45% of standard-cell area is not under 8%")

    def test_hold_cells_by_name_fail(self):
        text = self.broken("hold_named BUFx2_ASAP7_75t_R CORE 50 3.0000", "hold_named BUFx2_ASAP7_75t_R CORE 50 9.0000")
        self.assert_fails(text, "FAIL hold cells: 8.45% of standard-cell area is not under 8%")

    def test_clock_pin_over_60_ps_fails(self):
        text = self.broken("pin sram m1/clk 59.9", "pin sram m1/clk 60.1")
        self.assert_fails(text, "FAIL clock transition: 1 SRAM clock pins over 60 ps at SS, worst m1/clk 60.1 ps")

    def test_clock_tree_buffer_input_over_60_ps_fails(self):
        text = self.broken("pin tree clkbuf_1/A 45.0", "pin tree clkbuf_1/A 148.9")
        self.assert_fails(text, "FAIL clock transition: 1 clock tree buffer clock pins over 60 ps at SS,"
                                " worst clkbuf_1/A 148.9 ps")

    def test_missing_clock_gate_pin_fails(self):
        text = self.broken("pin clock_gate g1/CLK 30.0\n", "")
        self.assert_fails(text, "FAIL clock transition: 0 clock gate clock pins for 1 clock gate cells")

    def test_signal_on_m8_fails(self):
        text = self.broken("layer signal M7 2 1 net_b", "layer signal M8 2 1 net_b")
        self.assert_fails(text, "FAIL routing layers: 1 signal nets have 2 shapes on M8, e.g. net_b")

    def test_clock_below_m1_fails(self):
        text = self.broken("layer clock M5 4 1 clk", "layer clock V0 4 1 clk")
        self.assert_fails(text, "FAIL routing layers: 1 clock nets have 4 shapes on V0, e.g. clk")

    def test_unrouted_database_is_not_run(self):
        text = self.broken("routed_nets 3", "routed_nets 0")
        self.assert_fails(text, "NOT RUN routing layers: no routed wires in /designs/good.odb")

    def test_unrouted_database_after_routing_is_not_run_even_if_allowed(self):
        text = self.broken("routed_nets 3", "routed_nets 0")
        self.assert_fails(text, "NOT RUN routing layers: no routed wires", "--allow-unrouted")

    def test_unrouted_database_before_routing_passes_only_if_asked(self):
        text = self.broken("routed_nets 3", "routed_nets 0")
        text = text.replace("parasitics spef /designs/good.spef", "parasitics placement")
        result, _ = self.judge(text, "--stage", "4_cts", "--allow-unrouted")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("routing layers: not run, no routed wires at stage 4_cts", result.stdout)

    def test_placement_parasitics_on_a_routed_stage_are_not_run(self):
        text = self.broken("parasitics spef /designs/good.spef", "parasitics placement")
        self.assert_fails(text, "NOT RUN timing: stage 6_final is routed but has no SPEF")

    def test_stray_line_fails(self):
        text = self.broken("end hold\n", "[WARNING STA-1010] something\nend hold\n")
        self.assert_fails(text, "NOT RUN check_layout could not read its figures: line")

    def test_unreadable_slew_fails(self):
        text = self.broken("pin register r2/CLK 55.5", "pin register r2/CLK --")
        self.assert_fails(text, "not understood: 'pin register r2/CLK --'")

    def test_missing_section_fails(self):
        start = GOOD.index("section transition")
        end = GOOD.index("done")
        self.assert_fails(GOOD[:start] + GOOD[end:], "sections missing: transition")

    def test_cut_output_fails(self):
        self.assert_fails(GOOD[:GOOD.index("section hold")], "the output stops before 'done'")


class DatabaseTest(unittest.TestCase):
    """The Tcl script's figures, on a broken copy of a real database."""

    def test_broken_database_fails(self):
        self.assertTrue(os.path.exists(DATABASE), f"{DATABASE} is missing: run the flow first")
        stage = os.path.splitext(os.path.basename(DATABASE))[0]
        os.makedirs(SCRATCH, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=SCRATCH) as folder:
            script = os.path.join(folder, "break.tcl")
            with open(script, "w") as text:
                text.write(BREAK)
            broken = os.path.join(folder, f"{stage}.odb")
            env = dict(os.environ, BROKEN_IN=DATABASE, BROKEN_OUT=broken)
            made = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                  env=env, capture_output=True, text=True)
            self.assertEqual(made.returncode, 0, made.stdout[-3000:] + made.stderr[-3000:])
            self.assertIn("broken:", made.stdout)
            net = re.search(r"net (\S+) on M8", made.stdout).group(1)
            # A routed stage is timed on the flow's SPEF, in which the fault's
            # new nets have no wire and the 200 clock pins alone load the buffer.
            spef = os.path.splitext(DATABASE)[0] + ".spef"
            result = run_check("--database", broken, "--stage", stage, "--out", folder,
                               "--spef", spef if os.path.exists(spef) else "")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"FAIL SLVT share: [0-9.]+% of standard cells is over 25%")
        self.assertRegex(result.stdout, r"FAIL hold cells: [0-9.]+% of standard-cell area is not under 8%")
        self.assertRegex(result.stdout, r"FAIL clock transition: [0-9]+ SRAM clock pins over 60 ps at SS, worst"
                                        r"[^\n]*u_bank0\.u_table\.u_macro/clk")
        self.assertIn(f"FAIL routing layers: 1 signal nets have 1 shapes on M8, e.g. {net}", result.stdout)


if __name__ == "__main__":
    unittest.main()
