// Scan flush driver
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vscan_harness.h"
#include "verilated.h"

struct Chain {
    int index;
    int length;
    int parity;
    std::vector<uint8_t> sent;
    std::vector<uint8_t> seen;
};

static uint64_t next_random(uint64_t &state) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
}

// Count the bits that differ from the stream sent, at a given delay and inversion
static long mismatches(const Chain &chain, int length, int parity) {
    long count = 0;
    for (size_t cycle = length - 1; cycle < chain.seen.size(); cycle++) {
        if (chain.seen[cycle] != (chain.sent[cycle - length + 1] ^ parity)) count++;
    }
    return count;
}

int main(int argc, char **argv) {
    if (argc < 4) {
        std::fprintf(stderr, "usage: %s CHAIN_FILE SEED EXTRA_CYCLES\n", argv[0]);
        return 2;
    }
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto harness = std::make_unique<Vscan_harness>(context.get());

    // Read the chains: index, length and inversion of each
    std::vector<Chain> chains;
    std::ifstream file(argv[1]);
    std::string line;
    int longest = 0;
    while (std::getline(file, line)) {
        std::istringstream fields(line);
        Chain chain;
        if (!(fields >> chain.index >> chain.length >> chain.parity) || chain.index < 0 || chain.index >= 40
            || chain.length < 1) {
            std::fprintf(stderr, "flush: bad chain line '%s'\n", line.c_str());
            return 2;
        }
        longest = std::max(longest, chain.length);
        chains.push_back(chain);
    }
    if (chains.empty()) {
        std::fprintf(stderr, "flush: no chains in %s\n", argv[1]);
        return 2;
    }
    uint64_t state = std::strtoull(argv[2], nullptr, 0) | 1;
    int cycles = longest + std::atoi(argv[3]);

    // Hold shift mode and settle the clock low
    harness->clk = 0;
    harness->scan_en = 1;
    harness->test_mode = 1;
    harness->scan_in = 0;
    harness->eval();

    // Shift a pseudorandom stream into every chain
    std::printf("flush: shifting %d cycles through %zu chains\n", cycles, chains.size());
    std::fflush(stdout);
    for (int cycle = 0; cycle < cycles; cycle++) {
        uint64_t bits = next_random(state);
        uint64_t scan_in = 0;
        for (auto &chain : chains) {
            uint8_t bit = (bits >> chain.index) & 1;
            chain.sent.push_back(bit);
            scan_in |= uint64_t(bit) << chain.index;
        }
        harness->scan_in = scan_in;
        harness->eval();
        harness->clk = 1;
        harness->eval();
        harness->clk = 0;
        harness->eval();
        uint64_t scan_out = harness->scan_out;
        for (auto &chain : chains) chain.seen.push_back((scan_out >> chain.index) & 1);
        if ((cycle + 1) % 500 == 0) {
            std::printf("flush: %d cycles\n", cycle + 1);
            std::fflush(stdout);
        }
    }

    // Compare each scan_out with the stream delayed by the chain's length
    // A failing chain is matched against every other delay and inversion,
    // which shows a chain that is cut short or joined to another.
    int failed = 0;
    for (const auto &chain : chains) {
        long bad = mismatches(chain, chain.length, chain.parity);
        long compared = long(chain.seen.size()) - chain.length + 1;
        if (bad == 0) {
            std::printf("flush: chain %d length %d inversion %d: pass, %ld bits compared\n", chain.index,
                        chain.length, chain.parity, compared);
            continue;
        }
        failed++;
        std::string seen = "no delay up to the longest chain matches";
        for (int length = 1; length <= cycles - 64; length++) {
            for (int parity = 0; parity < 2; parity++) {
                if (mismatches(chain, length, parity) == 0) {
                    seen = "matches length " + std::to_string(length) + " inversion " + std::to_string(parity);
                    length = cycles;
                    break;
                }
            }
        }
        std::printf("flush: chain %d length %d inversion %d: fail, %ld of %ld bits wrong, %s\n", chain.index,
                    chain.length, chain.parity, bad, compared, seen.c_str());
    }
    std::printf("flush: %d of %zu chains failed\n", failed, chains.size());
    harness->final();
    return failed ? 1 : 0;
}
