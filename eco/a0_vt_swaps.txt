# Vt swaps in place on the release route of the frozen RTL (commit 0ff5726,
# make signoff on 14 threads, marker route variant a0), made by make
# vt-swap: each cell gets the SLVT flavor of the same cell, so every wire
# stays. Read with all five swaps in one STA session a corner and mode on
# a0's sign-off parasitics (SS, TT and FF, func and shift): setup at SS from
# +9.31 to +7.88 ps, hold unchanged at every corner (+0.015 ps at FF).
#
# Clock tree buffers whose loads read over the specification's 60 ps clock
# transition limit at SS (make layout-checks on a0: 12 tree buffer inputs,
# worst 62.8 ps), which A0's Vt ECO leaves alone:
# clknet_rep_6, a BUFx16f (L) at (18.6, 194.5) um driving 22 leaf buffers up
# to 34 um away: clkbuf_leaf_199_clk/A 62.8 -> 59.7 ps
clkrep_6 BUFx16f_ASAP7_75t_SL
# clknet_5_24__leaf_clk, a BUFx8 (L) at (86.3, 124.3) um driving 11 loads:
# clkbuf_leaf_89_clk/A 60.5 -> 53.8 ps
clkbuf_5_24__f_clk BUFx8_ASAP7_75t_SL
#
# Data drivers (L) of pins over the 120 ps data limit at SS on a0:
# net46937 and net46938 cross bank macros 3 to 1 to a write-data pin:
# wd_in[104] 120.2 -> 113.9 ps; wd_in[113] 128.1 -> 121.8 ps, still over
place46995 BUFx5_ASAP7_75t_SL
place46996 BUFx5_ASAP7_75t_SL
# _006141_, a scan flop's QN with 3 loads: 123.6 -> 107.1 ps
u_copy.beat_data[488]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
