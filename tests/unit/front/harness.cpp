#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vrdc_front.h"
#include "verilated.h"

static void set_eq_coef(Vrdc_front &dut, const std::vector<long> &taps) {
    const int words = (int)(sizeof(dut.eq_coef) / sizeof(dut.eq_coef[0]));
    for (int word = 0; word < words; ++word) {
        dut.eq_coef[word] = 0;
    }
    for (size_t tap = 0; tap < taps.size(); ++tap) {
        for (int bit = 0; bit < 10; ++bit) {
            if ((taps[tap] >> bit) & 1) {
                const int position = (int)tap * 10 + bit;
                dut.eq_coef[position / 32] |= 1u << (position % 32);
            }
        }
    }
}

static void edge(Vrdc_front &dut) {
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
}

int main(int argc, char **argv) {
    if (argc != 4) {
        std::fprintf(stderr, "usage: %s EQ_TAPS STIMULUS TRACE\n", argv[0]);
        return 2;
    }
    const int eq_taps = std::atoi(argv[1]);
    FILE *input = std::fopen(argv[2], "r");
    FILE *output = std::fopen(argv[3], "w");
    if (!input || !output) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[2], argv[3]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vrdc_front>(context.get());

    // RESET
    dut->clk = 0;
    dut->rst_n = 0;
    dut->eval();
    edge(*dut);
    edge(*dut);
    dut->rst_n = 1;
    dut->eval();

    // CYCLES
    // A stimulus line holds the inputs of one clock edge, and a line that starts with C holds the
    // configuration from the next edge on. Each edge writes the outputs that stand after it.
    char line[4096];
    long cycles = 0;
    long number = 0;
    while (std::fgets(line, sizeof(line), input)) {
        ++number;
        std::istringstream fields(line);
        if (line[0] == 'C') {
            std::string tag;
            long tr_en, agc_en, ofs_en, xt_en_n, xt_en_s, kp, ki, agc_shift, ofs_shift, level, coef_n, coef_s;
            fields >> tag >> tr_en >> agc_en >> ofs_en >> xt_en_n >> xt_en_s >> kp >> ki >> agc_shift >> ofs_shift
                   >> level >> coef_n >> coef_s;
            std::vector<long> taps(eq_taps);
            for (int tap = 0; tap < eq_taps; ++tap) {
                fields >> taps[tap];
            }
            if (fields.fail()) {
                std::fprintf(stderr, "stimulus line %ld: bad configuration\n", number);
                return 2;
            }
            dut->tr_en = tr_en;
            dut->agc_en = agc_en;
            dut->ofs_en = ofs_en;
            dut->xt_en_n = xt_en_n;
            dut->xt_en_s = xt_en_s;
            dut->tr_kp = kp;
            dut->tr_ki = ki;
            dut->agc_shift = agc_shift;
            dut->ofs_shift = ofs_shift;
            dut->level = level;
            dut->xt_coef_n = coef_n;
            dut->xt_coef_s = coef_s;
            set_eq_coef(*dut, taps);
            continue;
        }
        long smp, dec_n, stb_n, dec_s, stb_s, gain_load, gain_value, offset_load, offset_value;
        fields >> smp >> dec_n >> stb_n >> dec_s >> stb_s >> gain_load >> gain_value >> offset_load >> offset_value;
        if (fields.fail()) {
            std::fprintf(stderr, "stimulus line %ld: bad cycle\n", number);
            return 2;
        }
        dut->smp_data = smp & 0xFF;
        dut->dec_n = dec_n & 0xF;
        dut->stb_n = stb_n;
        dut->dec_s = dec_s & 0xF;
        dut->stb_s = stb_s;
        dut->gain_load = gain_load;
        dut->gain_value = gain_value;
        dut->offset_load = offset_load;
        dut->offset_value = offset_value;
        dut->eval();
        edge(*dut);
        std::fprintf(output, "%u %u %u %u %u %u %u %u %u %u %u %u %u %u\n",
                     (unsigned)dut->gain_code, (unsigned)dut->offset_code, (unsigned)dut->phase_mu,
                     (unsigned)dut->phase_b, (unsigned)dut->freq, (unsigned)dut->phase_clamp, (unsigned)dut->skip,
                     (unsigned)dut->stuff, (unsigned)dut->slip_n, (unsigned)dut->slip_s, (unsigned)dut->dec_out,
                     (unsigned)dut->stb_out, (unsigned)dut->xt_sample, (unsigned)dut->xt_valid);
        ++cycles;
    }
    std::fclose(input);
    std::fclose(output);
    dut->final();
    std::printf("harness: %ld cycles\n", cycles);
    return 0;
}
