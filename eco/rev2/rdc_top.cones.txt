base netlist      build/base/rdc_top/synth.v
revision netlist  build/rev2/rdc_top/synth/synth.v
endpoints 7660, compared by 16384 random vectors with equal leaves, and as many again with the leaves biased to one and to zero
changed endpoints 18
new registers 12
unread registers of the base 0

changed endpoints, cone cells, cone leaves
  u_regbus.bus_rdata[0]/D 61 31
  u_regbus.bus_rdata[1]/D 66 31
  u_regbus.overflow_count[0]/D 50 29
  u_regbus.overflow_count[10]/D 48 29
  u_regbus.overflow_count[11]/D 48 29
  u_regbus.overflow_count[12]/D 49 29
  u_regbus.overflow_count[13]/D 49 29
  u_regbus.overflow_count[14]/D 45 29
  u_regbus.overflow_count[15]/D 46 29
  u_regbus.overflow_count[1]/D 52 29
  u_regbus.overflow_count[2]/D 53 29
  u_regbus.overflow_count[3]/D 49 29
  u_regbus.overflow_count[4]/D 49 29
  u_regbus.overflow_count[5]/D 49 29
  u_regbus.overflow_count[6]/D 48 29
  u_regbus.overflow_count[7]/D 48 29
  u_regbus.overflow_count[8]/D 48 29
  u_regbus.overflow_count[9]/D 48 29

new registers, cone cells, cone leaves
  u_merge.counted_current[0]/CLK 0 2
  u_merge.counted_current[0]/D 12 9
  u_merge.counted_current[0]/RESET_B 3 5
  u_merge.counted_current[1]/CLK 0 2
  u_merge.counted_current[1]/D 10 9
  u_merge.counted_current[1]/RESET_B 3 5
  u_merge.counted_current[2]/CLK 0 2
  u_merge.counted_current[2]/D 10 9
  u_merge.counted_current[2]/RESET_B 3 5
  u_merge.counted_current[3]/CLK 0 2
  u_merge.counted_current[3]/D 13 9
  u_merge.counted_current[3]/RESET_B 3 5
  u_merge.counted_queued[0]/CLK 0 2
  u_merge.counted_queued[0]/D 8 8
  u_merge.counted_queued[0]/RESET_B 3 5
  u_merge.counted_queued[1]/CLK 0 2
  u_merge.counted_queued[1]/D 8 8
  u_merge.counted_queued[1]/RESET_B 3 5
  u_merge.counted_queued[2]/CLK 0 2
  u_merge.counted_queued[2]/D 8 8
  u_merge.counted_queued[2]/RESET_B 3 5
  u_merge.counted_queued[3]/CLK 0 2
  u_merge.counted_queued[3]/D 9 8
  u_merge.counted_queued[3]/RESET_B 3 5
  u_merge.overflow_counted[0]/CLK 0 2
  u_merge.overflow_counted[0]/D 125 82
  u_merge.overflow_counted[0]/RESET_B 3 5
  u_merge.overflow_counted[1]/CLK 0 2
  u_merge.overflow_counted[1]/D 125 82
  u_merge.overflow_counted[1]/RESET_B 3 5
  u_merge.overflow_counted[2]/CLK 0 2
  u_merge.overflow_counted[2]/D 127 82
  u_merge.overflow_counted[2]/RESET_B 3 5
  u_merge.overflow_counted[3]/CLK 0 2
  u_merge.overflow_counted[3]/D 125 82
  u_merge.overflow_counted[3]/RESET_B 3 5

unread registers of the base

cone cells by type, counted once a cone
  sg13g2_a21o_1 1
  sg13g2_a21oi_1 61
  sg13g2_a221oi_1 34
  sg13g2_a22oi_1 90
  sg13g2_and2_1 61
  sg13g2_and2_2 2
  sg13g2_and3_1 5
  sg13g2_and3_2 2
  sg13g2_and4_1 1
  sg13g2_buf_1 35
  sg13g2_buf_2 86
  sg13g2_buf_4 1
  sg13g2_inv_1 271
  sg13g2_inv_4 12
  sg13g2_inv_8 12
  sg13g2_mux2_1 12
  sg13g2_nand2_1 180
  sg13g2_nand2b_1 82
  sg13g2_nand3_1 12
  sg13g2_nand3b_1 2
  sg13g2_nand4_1 15
  sg13g2_nor2_1 200
  sg13g2_nor2b_1 133
  sg13g2_nor3_1 13
  sg13g2_nor4_1 17
  sg13g2_o21ai_1 73
  sg13g2_or2_1 35
  sg13g2_or3_1 1
  sg13g2_xnor2_1 42
  sg13g2_xor2_1 31
