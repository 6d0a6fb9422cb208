#include <cstdio>
#include <cstdlib>
#include "Vrdc_deskew.h"

// Each stimulus line holds det_bit, det_valid, mark_pos, mark_load, dsk_req and dsk_word for one
// cycle. Each result line holds dsk_data and dsk_valid as they stand in that cycle.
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

    Vrdc_deskew dut;
    dut.clk = 0;
    dut.test_enable = 0;
    dut.det_bit = 0;
    dut.det_valid = 0;
    dut.mark_pos = 0;
    dut.mark_load = 0;
    dut.dsk_req = 0;
    dut.dsk_word = 0;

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
    unsigned bit, valid, position, load, request, word;
    long cycles = 0;
    while (fscanf(stimulus, "%x %x %x %x %x %x", &bit, &valid, &position, &load, &request, &word) == 6) {
        dut.det_bit = bit;
        dut.det_valid = valid;
        dut.mark_pos = position;
        dut.mark_load = load;
        dut.dsk_req = request;
        dut.dsk_word = word;
        dut.eval();
        fprintf(result, "%x %x\n", dut.dsk_data, dut.dsk_valid);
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
