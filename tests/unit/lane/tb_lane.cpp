#include <cstdio>
#include <cstdlib>
#include "Vrdc_lane.h"

// Each stimulus line holds smp_data, xtn_dec_in, xtn_stb_in, xts_dec_in, xts_stb_in, mark_pos,
// mark_load, dsk_req, dsk_word, rb_req, rb_write, rb_addr and rb_wdata for one cycle. Each result
// line holds afe_gain, afe_offset, xtn_dec_out, xtn_stb_out, xts_dec_out, xts_stb_out, scan_out,
// det_bit, det_valid, dsk_data, dsk_valid, rb_rdata and rb_ack as they stand in that cycle.
int main(int argc, char **argv) {
    if (argc != 3) {
        fprintf(stderr, "usage: %s STIMULUS RESULT\n", argv[0]);
        return 2;
    }
    FILE *stimulus = fopen(argv[1], "r");
    FILE *result = fopen(argv[2], "w");
    if (!stimulus || !result) {
        perror("open");
        return 2;
    }

    Vrdc_lane dut;
    dut.clk = 0;
    dut.scan_en = 0;
    dut.test_mode = 0;
    dut.scan_in = 0;

    // RESET
    // The reset is raised first so that its falling edge reaches the flops behind closed clock gates.
    dut.rst_n = 1;
    dut.eval();
    dut.rst_n = 0;
    dut.eval();
    for (int i = 0; i < 3; i++) {
        dut.clk = 1;
        dut.eval();
        dut.clk = 0;
        dut.eval();
    }
    dut.rst_n = 1;
    dut.eval();

    // CYCLES
    unsigned value[13];
    long cycles = 0;
    while (fscanf(stimulus, "%x", &value[0]) == 1) {
        for (int i = 1; i < 13; i++) {
            if (fscanf(stimulus, "%x", &value[i]) != 1) {
                fprintf(stderr, "short stimulus line %ld\n", cycles + 1);
                return 2;
            }
        }
        dut.smp_data = value[0];
        dut.xtn_dec_in = value[1];
        dut.xtn_stb_in = value[2];
        dut.xts_dec_in = value[3];
        dut.xts_stb_in = value[4];
        dut.mark_pos = value[5];
        dut.mark_load = value[6];
        dut.dsk_req = value[7];
        dut.dsk_word = value[8];
        dut.rb_req = value[9];
        dut.rb_write = value[10];
        dut.rb_addr = value[11];
        dut.rb_wdata = value[12];
        dut.eval();
        fprintf(result, "%x %x %x %x %x %x %x %x %x %x %x %x %x\n", dut.afe_gain, dut.afe_offset, dut.xtn_dec_out,
                dut.xtn_stb_out, dut.xts_dec_out, dut.xts_stb_out, dut.scan_out, dut.det_bit, dut.det_valid,
                dut.dsk_data, dut.dsk_valid, dut.rb_rdata, dut.rb_ack);
        dut.clk = 1;
        dut.eval();
        dut.clk = 0;
        dut.eval();
        cycles++;
    }
    fclose(stimulus);
    fclose(result);
    printf("cycles %ld\n", cycles);
    return 0;
}
