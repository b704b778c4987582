# Cells resized on A0's route by make marker-route (MARKER_RESIZE), one a
# line: instance, new master. Chosen from sign-off's electrical check on
# variant a0t (the Vt-swap ECO of variant t3's route): the drivers of the
# nets with pins over the 120 ps transition limit at SS, one to three sizes
# up in the flavor they have (flops to SLVT in place), and one flop to RVT
# in place for the one hold miss at FF (u_bank0.pre_valid to the scan input
# of u_bank0.g_queue[0].stored[60], -0.69 ps; its setup paths have 585 ps
# of slack at SS). Worst pin at SS on a0t and fanout in the comments.
place41633 BUFx16f_ASAP7_75t_SL          # net41575, 185.5 ps, 13 loads, 105 um
place52991 BUFx24_ASAP7_75t_SL           # net52933, 165.8 ps, 33 loads, 72 um
place48996 BUFx4_ASAP7_75t_SL            # axi_awaddr[28], 140.5 ps, output port, 76 um
_093288_ AND2x4_ASAP7_75t_SL             # _040378_, 130.1 ps, 1 load, 81 um
u_port3.g_place\[8\].stored_cas$_DFF_P_ SDFHx1_ASAP7_75t_SL   # _017600_, 129.3 ps, 2 loads, 38 um
place46420 BUFx10_ASAP7_75t_L            # net46362, 129.2 ps, 1 load, 127 um
place47831 BUFx6f_ASAP7_75t_SL           # net47773, 126.3 ps, 1 load, 114 um
wire56017 BUFx24_ASAP7_75t_SL            # net55959, 127.5 ps, 30 loads, 107 um
_093265_ AND2x4_ASAP7_75t_SL             # _040361_, 124.5 ps, 1 load, 80 um
place51469 BUFx10_ASAP7_75t_SL           # net51411, 123.9 ps, 8 loads, 94 um
place48993 BUFx4_ASAP7_75t_SL            # axi_awaddr[32], 121.7 ps, output port, 66 um
output1733 BUFx4_ASAP7_75t_SL            # axi_wdata[65], 121.7 ps, output port, 80 um
place41594 BUFx6f_ASAP7_75t_SL           # net41536, 120.8 ps, 10 loads, 74 um
u_port1.in_ref\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_SL   # _013288_, 120.5 ps, 3 loads, 32 um
place48989 BUFx4_ASAP7_75t_SL            # axi_awaddr[9], 120.2 ps, output port, 73 um
u_bank0.pre_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_R   # hold at FF -0.69 ps
