release netlist  build/rdc_lane/synth.v
patched netlist  build/eco/rdc_lane/synth.v
endpoints 7291, structurally equal 5530, simulated with 16384 random vectors
changed endpoints 128
new cone cells 824
old cone cells 777
old cone cells shared with unchanged endpoints 59
old cone cells removed 718
cell count change 106
nets of the patch 1906

targets (added +15%, removed +25%, rerouted +100% for neighbours)
  cells_added 948
  cells_removed 898
  cells_resized 0
  cells_moved 0
  nets_rerouted 3812

changed endpoints by register
  u_regs.det_count 32
  u_regs.rb_rdata 32
  u_regs.skips 16
  u_regs.slips_north 16
  u_regs.slips_south 16
  u_regs.stuffs 16

new cone cells by type
  sg13g2_a21o_1 3
  sg13g2_a21oi_1 47
  sg13g2_a221oi_1 20
  sg13g2_a22oi_1 130
  sg13g2_and2_1 26
  sg13g2_and3_1 4
  sg13g2_and4_1 9
  sg13g2_buf_1 16
  sg13g2_buf_2 24
  sg13g2_buf_4 2
  sg13g2_inv_1 118
  sg13g2_inv_2 4
  sg13g2_nand2_1 145
  sg13g2_nand2b_1 7
  sg13g2_nand3_1 21
  sg13g2_nand4_1 17
  sg13g2_nor2_1 46
  sg13g2_nor2b_1 41
  sg13g2_nor3_1 3
  sg13g2_nor4_1 1
  sg13g2_o21ai_1 107
  sg13g2_or2_1 4
  sg13g2_xnor2_1 22
  sg13g2_xor2_1 7

removed cells by type
  sg13g2_a21o_1 32
  sg13g2_a21oi_1 52
  sg13g2_a221oi_1 67
  sg13g2_a22oi_1 122
  sg13g2_and2_1 4
  sg13g2_and3_1 2
  sg13g2_and4_1 1
  sg13g2_buf_1 13
  sg13g2_buf_2 33
  sg13g2_inv_1 91
  sg13g2_nand2_1 55
  sg13g2_nand2b_1 14
  sg13g2_nand3_1 17
  sg13g2_nand3b_1 2
  sg13g2_nand4_1 27
  sg13g2_nor2_1 57
  sg13g2_nor2_2 1
  sg13g2_nor2b_1 11
  sg13g2_nor3_1 6
  sg13g2_nor4_1 1
  sg13g2_o21ai_1 86
  sg13g2_or2_1 10
  sg13g2_or4_1 1
  sg13g2_xnor2_1 8
  sg13g2_xor2_1 5
