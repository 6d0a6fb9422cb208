#include <cstdio>
#include <cstdlib>
#include "Vrdc_lane_regs.h"

// Each stimulus line starts with a repeat count, followed by rb_req, rb_write, rb_addr, rb_wdata,
// gain_code, offset_code, phase_mu, phase_b, freq, phase_clamp, skip, stuff, slip_n, slip_s and
// det_valid. The inputs are held for that many cycles, and one result line is written with the
// outputs as they stand in the first of them.
static const int EQ_WORDS = (10 * EQ_TAPS + 31) / 32;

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

    Vrdc_lane_regs dut;
    dut.clk = 0;
    dut.test_enable = 0;
    dut.rb_req = 0;
    dut.rb_write = 0;
    dut.rb_addr = 0;
    dut.rb_wdata = 0;
    dut.gain_code = 0x800;
    dut.offset_code = 0x800;
    dut.phase_mu = 0;
    dut.phase_b = 0;
    dut.freq = 0;
    dut.phase_clamp = 0;
    dut.skip = 0;
    dut.stuff = 0;
    dut.slip_n = 0;
    dut.slip_s = 0;
    dut.det_valid = 0;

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
    unsigned long long repeat;
    unsigned value[15];
    long lines = 0;
    while (fscanf(stimulus, "%llx", &repeat) == 1) {
        for (int i = 0; i < 15; i++) {
            if (fscanf(stimulus, "%x", &value[i]) != 1) {
                fprintf(stderr, "short stimulus line %ld\n", lines + 1);
                return 2;
            }
        }
        dut.rb_req = value[0];
        dut.rb_write = value[1];
        dut.rb_addr = value[2];
        dut.rb_wdata = value[3];
        dut.gain_code = value[4];
        dut.offset_code = value[5];
        dut.phase_mu = value[6];
        dut.phase_b = value[7];
        dut.freq = value[8];
        dut.phase_clamp = value[9];
        dut.skip = value[10];
        dut.stuff = value[11];
        dut.slip_n = value[12];
        dut.slip_s = value[13];
        dut.det_valid = value[14];
        dut.eval();
        fprintf(result, "%x %x %x %x %x %x %x %x %x %x %x %x", dut.rb_rdata, dut.rb_ack, dut.tr_en, dut.agc_en,
                dut.ofs_en, dut.xt_en_n, dut.xt_en_s, dut.tr_kp, dut.tr_ki, dut.agc_shift, dut.ofs_shift, dut.level);
        fprintf(result, " %x %x %x %x %x %x", dut.xt_coef_n, dut.xt_coef_s, dut.gain_load, dut.gain_value,
                dut.offset_load, dut.offset_value);
        for (int i = 0; i < EQ_WORDS; i++) {
            fprintf(result, " %x", dut.eq_coef[i]);
        }
        fprintf(result, "\n");
        for (unsigned long long cycle = 0; cycle < repeat; cycle++) {
            dut.clk = 1;
            dut.eval();
            dut.clk = 0;
            dut.eval();
        }
        lines++;
    }
    fclose(stimulus);
    fclose(result);
    printf("lines %ld\n", lines);
    return 0;
}
