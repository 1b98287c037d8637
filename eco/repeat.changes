# REPEAT, bit 1 of FAIL, from the spares of cluster 13, which lies beside
# u_stop and 28 um from u_hub_regs.read_data[1]. Nets of the 1.2 top:
#   _11255_       next state of u_stop.trig_fail, reset included
#   _11251_       any bit of trig_hit
#   net7639       trig_fail
#   _04653_       core address is not FAIL
#   net4944       the read capture enable of u_hub_regs.read_data
#   _04728_       bit 1 of the captured read value
# The register's next state is next_fail and (REPEAT or (hit and trig_fail)),
# built as AOI21(REPEAT_N, NAND2(hit, trig_fail), INV(next_fail)).

# register on the nearest leaf of u_stop's clock, the scan enable of its
# neighbours, and on the chain between total[322] and region_enable[1]
net  eco_repeat_n
net  eco_repeat_next
cut  spare_c13_dff_0 CLK
make spare_c13_dff_0 CLK clknet_leaf_45_clk
cut  spare_c13_dff_0 SE
make spare_c13_dff_0 SE net5300
cut  spare_c13_dff_0 SI
make spare_c13_dff_0 SI _00644_
cut  u_stop.region_enable\[1\]$_SDFFE_PP1P_ SI
make u_stop.region_enable\[1\]$_SDFFE_PP1P_ SI eco_repeat_n
make spare_c13_dff_0 QN eco_repeat_n
cut  spare_c13_dff_0 D
make spare_c13_dff_0 D eco_repeat_next

# next state
net  eco_fail_next_n
net  eco_hit_fail_n
cut  spare_c13_inv_0 A
make spare_c13_inv_0 A _11255_
make spare_c13_inv_0 Y eco_fail_next_n
cut  spare_c13_nand2_0 A
make spare_c13_nand2_0 A _11251_
cut  spare_c13_nand2_0 B
make spare_c13_nand2_0 B net7639
make spare_c13_nand2_0 Y eco_hit_fail_n
cut  spare_c13_aoi21_0 A1
make spare_c13_aoi21_0 A1 eco_repeat_n
cut  spare_c13_aoi21_0 A2
make spare_c13_aoi21_0 A2 eco_hit_fail_n
cut  spare_c13_aoi21_0 B
make spare_c13_aoi21_0 B eco_fail_next_n
make spare_c13_aoi21_0 Y eco_repeat_next

# read path: bit 1 takes REPEAT when the FAIL address is captured
net  eco_repeat_read
net  eco_read_bit1
cut  spare_c13_nor2_0 A
make spare_c13_nor2_0 A _04653_
cut  spare_c13_nor2_0 B
make spare_c13_nor2_0 B eco_repeat_n
make spare_c13_nor2_0 Y eco_repeat_read
cut  spare_c13_sel2_0 A1
make spare_c13_sel2_0 A1 _04728_
cut  spare_c13_sel2_0 A2
make spare_c13_sel2_0 A2 _04728_
cut  spare_c13_sel2_0 B1
make spare_c13_sel2_0 B1 net4944
cut  spare_c13_sel2_0 B2
make spare_c13_sel2_0 B2 eco_repeat_read
make spare_c13_sel2_0 Y eco_read_bit1
cut  _12381_ B
make _12381_ B eco_read_bit1
