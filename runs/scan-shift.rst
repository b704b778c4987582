Scan shift simulation on the placed netlist
===========================================

``make scan-sim`` was run at commit 3c771fa on the ``base`` variant's
placement (``3_place.odb`` of 01:41 UTC on 23 December, md5 ``8049589d``).
The final database of that variant did not exist yet, so this is not the
sign-off run, which ``make scan-sim`` makes on ``6_final.odb``.

The script writes the netlist with OpenROAD and traces every chain back from
its ``scan_out`` pin through buffers and inverters. Then Icarus shifts a
pseudo-random stream of the longest chain's length plus 32 bits into all 16
chains at once, with ``test_mode`` and ``scan_en`` high, both resets released
and clk and hclk at 100 MHz, 3 ns apart. Every ``scan_out`` bit is compared
with its chain's own stream, delayed by the chain's length and inverted when
the chain has an odd number of inversions. The cells are the platform's
functional models, read in place, and the SRAM macros are empty boxes because
they hold no scan flop.

Result
------

The run passed in 3 min 44 s (11 s to compile, 205 s to simulate)::

   cells 107770, scan flops 18205
   shifted 1240 bits into every chain (seed 1), compile 11 s, simulation 205 s
   chain 14: 32 bits match
   chain 15: 1149 bits match
   SCAN SHIFT PASS: 16 chains, 18205 flops

===== ====== ======= ========== ============ ========
Chain Clock  Flops   Inversions Output       Compared
===== ====== ======= ========== ============ ========
0     clk    1,208   1,208      true         32
1     clk    1,207   1,207      inverted     33
2     clk    1,208   1,208      true         32
3     clk    1,207   1,207      inverted     33
4     clk    1,208   1,208      true         32
5     clk    1,208   1,208      true         32
6     clk    1,207   1,207      inverted     33
7     clk    1,208   1,208      true         32
8     clk    1,207   1,207      inverted     33
9     clk    1,208   1,208      true         32
10    clk    1,208   1,208      true         32
11    clk    1,207   1,207      inverted     33
12    clk    1,208   1,208      true         32
13    clk    1,207   1,207      inverted     33
14    clk    1,208   1,208      true         32
15    hclk   91      91         inverted     1,149
===== ====== ======= ========== ============ ========

No inverter sits on any scan path yet, so each chain's polarity is the parity
of its length, because every SDFH flop passes its scan input on inverted.
Chains 0 to 14 differ by one flop at most. Every scan flop is on exactly one
chain, and every chain holds the rising edge of its own clock only.

Planted faults
--------------

In a copy of the same netlist, the scan enable of one flop of chain 12
(``u_copy.descriptor[635]``) was tied low. The chain still traces correctly,
and only the simulation can see the fault::

   error: chain 12: 15 of 32 bits differ, first at cycle 1209 (read 1, expected 0)
   SCAN SHIFT FAIL: 1 chains shift wrongly

``tests/test_scan_shift.py`` rewires the scan input of the 100th flop of the
placed netlist to the output of the 200th and expects the trace to fail. It
also plants each structural fault (a broken, crossed, forked or looped chain,
a register without scan, a wrong or inverted clock, an unreadable line, a
missing model or simulator, a time-out) and a scan enable tied low in a small
netlist of 16 chains, and expects the check to fail on each.

Simulator and delays
--------------------

Verilator reads the cell models, but its C++ for this netlist did not compile
in reasonable time (3 of 213 files in five minutes on four jobs), so the
script uses Icarus. In a zero-delay simulation a flop behind a clock gate sees
its clock a few events after the flop that feeds it, and a two-flop trial in
Verilator showed the gated flop taking its neighbour's new value. The
simulation netlist therefore gives every scan input a 1 ns delay. Shift
timing itself is left to the static timing of the shift mode.

Resets during the shift
-----------------------

Since commit dcd9077 the bench drives rst_n and hresetn at random on every
shift cycle, which is what the shift constraints rely on when they leave
out the hold check from the resets at the reset synchronizers' first
stages: in mode shift every register loads its scan input. A planted clock
gate whose test enable is rst_n instead of scan_en fails it (chain 3 of the
small netlist of ``tests/test_scan_shift.py``, 17 of 34 bits). The final
routed databases of variants pad and mesh pass (16 chains, 18,205 flops).

Not checked
-----------

- Capture. The check shifts only, and no pattern is captured and unloaded.
- Values inside the SRAM macros and the timing of any path.
