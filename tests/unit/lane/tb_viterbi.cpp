#include <cstdio>
#include <cstdlib>
#include "Vrdc_viterbi.h"

// Each stimulus line holds sample, sample_valid and level for one cycle. Each result line holds
// det_bit and det_valid as they stand in that cycle, before its closing edge.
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

    Vrdc_viterbi dut;
    dut.clk = 0;
    dut.test_enable = 0;
    dut.sample = 0;
    dut.sample_valid = 0;
    dut.level = 0x50;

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
    unsigned sample, valid, level;
    long cycles = 0;
    while (fscanf(stimulus, "%x %x %x", &sample, &valid, &level) == 3) {
        dut.sample = sample;
        dut.sample_valid = valid;
        dut.level = level;
        dut.eval();
        fprintf(result, "%x %x\n", dut.det_bit, dut.det_valid);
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
