# Transition repair of A0 on the release route of the frozen RTL (commit
# 0ff5726 built by make signoff on 14 threads; Vt ECO variant a0e): every
# pin that sign-off's electrical check read over the 120 ps limit at SS on
# that route, by net, and the drivers that a first route of these changes
# (variant a0x) left over the limit or near it. Read by
# flow/scripts/resize_cells.tcl through make marker-route (A0_RESIZE);
# instance and net names are that route's, and on a route whose names
# differ the step stops (FLW-1044, FLW-1057). Slews are at SS on the
# flow's final extraction, which read the same as sign-off's on a0.
# Places in um; the bank and bitmap macros stand at x 21.1-37.8, 52.8-86.2
# and 101.2-118.0, y 1.1-85.1 and 161.4-245.4, so added buffers go in the
# channels between them.

# Output ports: a BUFx2 drives each port's wire of about 60 um (up to
# 150.5 ps at the port). A first route of this list (variant a0x) took
# these 13 under the limit, and the port wires beside theirs gained up to
# 16.6 ps at their drivers (four ports went over, worst 133.0 ps), so every
# AXI and core output driver that read 88 ps or more at SS on a0x is sized
# up too (second block), in its own Vt flavor
output1771 BUFx4f_ASAP7_75t_SL
place47501 BUFx4f_ASAP7_75t_SL
output2068 BUFx4f_ASAP7_75t_SL
place49649 BUFx4f_ASAP7_75t_SL
output1260 BUFx4f_ASAP7_75t_SL
place49658 BUFx4f_ASAP7_75t_SL
place49653 BUFx4f_ASAP7_75t_SL
output1704 BUFx4f_ASAP7_75t_SL
place49650 BUFx4f_ASAP7_75t_SL
output1593 BUFx4f_ASAP7_75t_SL
place49654 BUFx4f_ASAP7_75t_SL
place49662 BUFx4f_ASAP7_75t_SL
place49642 BUFx4f_ASAP7_75t_SL
# Output drivers at 88 ps or more at SS on variant a0x (driver, its slew, port)
place49640 BUFx4f_ASAP7_75t_SL  # 122.8 ps, axi_awlen[0]
output1559 BUFx4f_ASAP7_75t_SL  # 120.6 ps, axi_wdata[36]
place49651 BUFx4f_ASAP7_75t_SL  # 116.1 ps, axi_awaddr[28]
place49639 BUFx4f_ASAP7_75t_SL  # 110.7 ps, axi_awlen[2]
output1482 BUFx4f_ASAP7_75t_L  # 108.1 ps, axi_wdata[2]
place49683 BUFx4f_ASAP7_75t_L  # 106.4 ps, axi_araddr[23]
output1371 BUFx4f_ASAP7_75t_SL  # 105.7 ps, axi_wdata[1]
place49667 BUFx4f_ASAP7_75t_L  # 105.6 ps, axi_araddr[9]
place49687 BUFx4f_ASAP7_75t_L  # 105.5 ps, axi_araddr[19]
place49672 BUFx4f_ASAP7_75t_SL  # 105.1 ps, axi_araddr[34]
output1223 BUFx4f_ASAP7_75t_SL  # 104.9 ps, axi_awaddr[24]
place49685 BUFx4f_ASAP7_75t_L  # 104.2 ps, axi_araddr[21]
output1348 BUFx4f_ASAP7_75t_L  # 104.0 ps, axi_wdata[17]
place49644 BUFx4f_ASAP7_75t_SL  # 103.9 ps, axi_awaddr[9]
output1737 BUFx4f_ASAP7_75t_SL  # 103.7 ps, axi_wdata[69]
output1249 BUFx4f_ASAP7_75t_SL  # 103.5 ps, axi_awaddr[8]
output1626 BUFx4f_ASAP7_75t_L  # 103.2 ps, axi_wdata[42]
place49647 BUFx4f_ASAP7_75t_SL  # 103.2 ps, axi_awaddr[32]
output1739 BUFx4f_ASAP7_75t_L  # 103.1 ps, axi_wdata[70]
output1337 BUFx4f_ASAP7_75t_SL  # 103.0 ps, axi_wdata[16]
output1725 BUFx4f_ASAP7_75t_L  # 102.9 ps, axi_wdata[58]
output1234 BUFx4f_ASAP7_75t_SL  # 102.8 ps, axi_awaddr[35]
output1749 BUFx4f_ASAP7_75t_L  # 102.5 ps, axi_wdata[7]
output1212 BUFx4f_ASAP7_75t_SL  # 102.0 ps, axi_awaddr[13]
place49684 BUFx4f_ASAP7_75t_L  # 102.0 ps, axi_araddr[22]
output1570 BUFx4f_ASAP7_75t_SL  # 101.8 ps, axi_wdata[37]
output1728 BUFx4f_ASAP7_75t_L  # 101.7 ps, axi_wdata[60]
place49660 BUFx4f_ASAP7_75t_SL  # 101.5 ps, axi_awaddr[16]
place47499 BUFx4f_ASAP7_75t_SL  # 101.4 ps, axi_wdata[5]
place49656 BUFx4f_ASAP7_75t_SL  # 101.4 ps, axi_awaddr[21]
place49691 BUFx4f_ASAP7_75t_L  # 101.1 ps, axi_araddr[15]
output1404 BUFx4f_ASAP7_75t_L  # 100.8 ps, axi_wdata[22]
output1237 BUFx4f_ASAP7_75t_L  # 100.8 ps, axi_awaddr[38]
output1604 BUFx4f_ASAP7_75t_SL  # 100.2 ps, axi_wdata[40]
place49646 BUFx4f_ASAP7_75t_SL  # 100.0 ps, axi_awaddr[33]
output1470 BUFx4f_ASAP7_75t_L  # 99.9 ps, axi_wdata[28]
output1359 BUFx4f_ASAP7_75t_SL  # 99.7 ps, axi_wdata[18]
place49679 BUFx4f_ASAP7_75t_L  # 99.7 ps, axi_araddr[27]
place49645 BUFx4f_ASAP7_75t_L  # 99.3 ps, axi_awaddr[34]
output1315 BUFx4f_ASAP7_75t_L  # 98.8 ps, axi_wdata[14]
output1304 BUFx4f_ASAP7_75t_L  # 98.6 ps, axi_wdata[13]
output1240 BUFx4f_ASAP7_75t_L  # 98.1 ps, axi_awaddr[41]
place47502 BUFx4f_ASAP7_75t_SL  # 97.9 ps, axi_wdata[10]
place49657 BUFx4f_ASAP7_75t_L  # 97.9 ps, axi_awaddr[20]
place49690 BUFx4f_ASAP7_75t_L  # 97.1 ps, axi_araddr[16]
place49680 BUFx4f_ASAP7_75t_L  # 96.5 ps, axi_araddr[26]
output1750 BUFx4f_ASAP7_75t_SL  # 96.4 ps, axi_wdata[80]
output1426 BUFx4f_ASAP7_75t_L  # 96.4 ps, axi_wdata[24]
place47500 BUFx4f_ASAP7_75t_SL  # 96.3 ps, axi_wdata[15]
place49643 BUFx4f_ASAP7_75t_L  # 96.0 ps, axi_awid[0]
output1734 BUFx4f_ASAP7_75t_L  # 95.8 ps, axi_wdata[66]
place49674 BUFx4f_ASAP7_75t_L  # 95.8 ps, axi_araddr[32]
output1209 BUFx4f_ASAP7_75t_SL  # 95.7 ps, axi_awaddr[10]
place49692 BUFx4f_ASAP7_75t_L  # 95.6 ps, axi_araddr[14]
output1493 BUFx4f_ASAP7_75t_L  # 95.5 ps, axi_wdata[30]
place49671 BUFx4f_ASAP7_75t_L  # 95.5 ps, axi_araddr[35]
output1216 BUFx4f_ASAP7_75t_SL  # 95.3 ps, axi_awaddr[17]
output1255 BUFx4f_ASAP7_75t_SL  # 95.2 ps, axi_awlen[1]
place49641 BUFx4f_ASAP7_75t_SL  # 95.1 ps, axi_awid[2]
output1211 BUFx4f_ASAP7_75t_L  # 95.1 ps, axi_awaddr[12]
place49686 BUFx4f_ASAP7_75t_L  # 94.7 ps, axi_araddr[20]
output1247 BUFx4f_ASAP7_75t_SL  # 94.0 ps, axi_awaddr[6]
output1748 BUFx4f_ASAP7_75t_L  # 93.9 ps, axi_wdata[79]
output1703 BUFx4f_ASAP7_75t_SL  # 93.8 ps, axi_wdata[49]
output1235 BUFx4f_ASAP7_75t_L  # 93.8 ps, axi_awaddr[36]
place49668 BUFx4f_ASAP7_75t_SL  # 93.8 ps, axi_araddr[8]
output1248 BUFx4f_ASAP7_75t_SL  # 93.5 ps, axi_awaddr[7]
output1393 BUFx4f_ASAP7_75t_L  # 93.4 ps, axi_wdata[21]
output1282 BUFx4f_ASAP7_75t_L  # 93.4 ps, axi_wdata[11]
output1448 BUFx4f_ASAP7_75t_L  # 93.2 ps, axi_wdata[26]
output1206 BUFx4f_ASAP7_75t_SL  # 93.2 ps, axi_arlen[1]
place49666 BUFx4f_ASAP7_75t_L  # 93.2 ps, axi_arid[0]
place49676 BUFx4f_ASAP7_75t_L  # 93.0 ps, axi_araddr[30]
place49663 BUFx4f_ASAP7_75t_SL  # 92.7 ps, axi_arlen[0]
output1726 BUFx4f_ASAP7_75t_L  # 92.4 ps, axi_wdata[59]
output1222 BUFx4f_ASAP7_75t_SL  # 92.4 ps, axi_awaddr[23]
output1719 BUFx4f_ASAP7_75t_L  # 91.9 ps, axi_wdata[52]
place49655 BUFx4f_ASAP7_75t_SL  # 91.8 ps, axi_awaddr[22]
output2100 BUFx4f_ASAP7_75t_L  # 91.4 ps, core3_rsp_ref[3]
output1692 BUFx4f_ASAP7_75t_L  # 91.3 ps, axi_wdata[48]
place49648 BUFx4f_ASAP7_75t_L  # 91.0 ps, axi_awaddr[31]
place49670 BUFx4f_ASAP7_75t_L  # 91.0 ps, axi_araddr[6]
place49652 BUFx4f_ASAP7_75t_SL  # 90.9 ps, axi_awaddr[27]
place49688 BUFx4f_ASAP7_75t_L  # 90.9 ps, axi_araddr[18]
place49665 BUFx4f_ASAP7_75t_L  # 90.5 ps, axi_arid[1]
place49661 BUFx4f_ASAP7_75t_SL  # 90.4 ps, axi_awaddr[15]
output1754 BUFx4f_ASAP7_75t_L  # 90.3 ps, axi_wdata[84]
place49669 BUFx4f_ASAP7_75t_L  # 90.3 ps, axi_araddr[7]
output1721 BUFx4f_ASAP7_75t_L  # 89.6 ps, axi_wdata[54]
output1752 BUFx4f_ASAP7_75t_L  # 89.5 ps, axi_wdata[82]
output1733 BUFx4f_ASAP7_75t_L  # 88.8 ps, axi_wdata[65]
output1537 BUFx4f_ASAP7_75t_L  # 88.8 ps, axi_wdata[34]
output1729 BUFx4f_ASAP7_75t_L  # 88.3 ps, axi_wdata[61]
output1615 BUFx4f_ASAP7_75t_L  # 88.1 ps, axi_wdata[41]

# net50634: a BUFx5 drives 31 loads within 13 um (137.0 ps)
place50692 BUFx10_ASAP7_75t_SL
# net46938, net46937: a BUFx5 (L) drives one bank macro write-data pin
# across the macro's width, 87 and 92 um (128.1 and 120.2 ps)
place46996 BUFx10_ASAP7_75t_SL
place46995 BUFx10_ASAP7_75t_SL
# _050123_: an INVx8 drives 7 loads over 58 x 26 um (120.4 ps)
_105498_ INVx11_ASAP7_75t_SL
# _006141_: a scan flop's QN (L) drives 3 loads (123.6 ps); a Vt swap in
# place keeps the wires
u_copy.beat_data[488]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
# scan flops whose QN read 117.3 to 119.2 ps at SS on a0x, in the same row
u_copy.beat_data[291]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
u_copy.beat_data[296]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
u_copy.beat_data[285]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL
u_copy.beat_data[469]$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL

# net62070: a BUFx10 at (123.8, 19.7) drives 2 loads beside it and 10 at
# x 1.7-18.3, y 36.9-57.4, across bank macros 3 to 0 (up to 192.9 ps):
# two buffers in the channels split the far wire
insert eco_slew_0 BUFx6f_ASAP7_75t_SL 93.5 30 net62070 wire56138/A place53662/A place53654/A _095501_/A1 _095481_/A1 _095480_/A _095444_/A1 _095443_/A _095429_/A1 _095428_/A
insert eco_slew_1 BUFx6f_ASAP7_75t_SL 45.0 40 eco_slew_0_net *
# on a0x eco_slew_1 still left its far loads at up to 125.2 ps over 43 um:
# a third buffer beside them
insert eco_slew_6 BUFx6f_ASAP7_75t_SL 17.0 46 eco_slew_1_net *
# net47009: a BUFx5 at (53.9, 112.1) drives one load at (128.2, 47.2)
# (229.0 ps)
insert eco_slew_2 BUFx6f_ASAP7_75t_SL 88.0 95 net47009 *
insert eco_slew_3 BUFx6f_ASAP7_75t_SL 122.0 70 eco_slew_2_net *
# net41072: a BUFx6f at (2.5, 28.6) drives 4 loads at (58.5, 95.5)
# (131.2 ps)
insert eco_slew_4 BUFx6f_ASAP7_75t_SL 12.0 55 net41072 *
insert eco_slew_5 BUFx6f_ASAP7_75t_SL 35.0 92 eco_slew_4_net *
# net46937: on a0x the sized-up driver's new wire across banks 3 to 1 read
# 141.4 ps at the macro pin: a buffer in the channel between banks 2 and 3
insert eco_slew_7 BUFx6f_ASAP7_75t_SL 94.0 70 net46937 *
# net50637: a BUFx5 (L) at (67.8, 158.6) drives place50692 (sized up above)
# and two more buffers 72 to 87 um away at x 8-13, y 175-190 (121.1 ps on
# a0x): a buffer below the bitmap macros for those three
insert eco_slew_8 BUFx6f_ASAP7_75t_SL 28.0 158 net50637 place50692/A place50693/A place50694/A
