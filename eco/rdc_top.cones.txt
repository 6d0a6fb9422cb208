release netlist  build/rdc_top/synth.v
patched netlist  build/eco/rdc_top/synth.v
endpoints 7624, structurally equal 5760, simulated with 16384 random vectors
changed endpoints 113
new cone cells 739
old cone cells 724
old cone cells shared with unchanged endpoints 47
old cone cells removed 677
cell count change 62
nets of the patch 1834

targets (added +15%, removed +25%, rerouted +100% for neighbours)
  cells_added 850
  cells_removed 847
  cells_resized 0
  cells_moved 0
  nets_rerouted 3668

changed endpoints by register
  u_regbus.bus_rdata 32
  u_regbus.low_full 1
  u_regbus.missing_count 16
  u_regbus.overflow_count 16
  u_regbus.sector_count 16
  u_regbus.word_high 16
  u_regbus.word_low 16

new cone cells by type
  sg13g2_a21o_1 7
  sg13g2_a21oi_1 60
  sg13g2_a221oi_1 36
  sg13g2_a22oi_1 135
  sg13g2_and2_1 29
  sg13g2_and3_1 6
  sg13g2_and4_1 4
  sg13g2_buf_1 8
  sg13g2_buf_2 27
  sg13g2_buf_4 2
  sg13g2_inv_1 90
  sg13g2_inv_2 1
  sg13g2_nand2_1 77
  sg13g2_nand2b_1 15
  sg13g2_nand3_1 28
  sg13g2_nand3b_1 6
  sg13g2_nand4_1 21
  sg13g2_nor2_1 40
  sg13g2_nor2b_1 35
  sg13g2_nor3_1 10
  sg13g2_nor4_1 2
  sg13g2_o21ai_1 59
  sg13g2_or2_1 1
  sg13g2_xnor2_1 18
  sg13g2_xor2_1 22

removed cells by type
  sg13g2_a21o_1 8
  sg13g2_a21oi_1 57
  sg13g2_a221oi_1 26
  sg13g2_a22oi_1 158
  sg13g2_and2_1 15
  sg13g2_and3_1 2
  sg13g2_and4_1 6
  sg13g2_buf_1 14
  sg13g2_buf_2 23
  sg13g2_buf_4 8
  sg13g2_inv_1 62
  sg13g2_inv_2 3
  sg13g2_nand2_1 70
  sg13g2_nand2b_1 6
  sg13g2_nand3_1 7
  sg13g2_nand3b_1 1
  sg13g2_nand4_1 45
  sg13g2_nor2_1 30
  sg13g2_nor2b_1 32
  sg13g2_nor3_1 8
  sg13g2_nor4_1 1
  sg13g2_o21ai_1 53
  sg13g2_or2_1 9
  sg13g2_xnor2_1 11
  sg13g2_xor2_1 22
