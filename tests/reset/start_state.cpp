// ==========================================================================
// start_state.cpp   Row bench from a chosen register start
// ==========================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vomp_row_tb.h"
#include "verilated.h"
#include "verilated_vpi.h"

namespace {

const int instances = 4;

// --------------------------------------------------------------------------
// Plusargs
// --------------------------------------------------------------------------

// Returns -1 when the plusarg is absent, else its value of 0 or 1
int bit_plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    if (match.empty()) {
        return -1;
    }
    const std::string prefix = "+" + name + "=";
    if (match.rfind(prefix, 0) != 0 || match.size() != prefix.size() + 1 ||
        (match.back() != '0' && match.back() != '1')) {
        std::printf("BENCH FAIL start: %s wants 0 or 1\n", match.c_str());
        std::exit(1);
    }
    return match.back() - '0';
}

// --------------------------------------------------------------------------
// Writes through VPI
// --------------------------------------------------------------------------

void write_signal(const std::string& name, int value) {
    vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8*>(name.c_str()), nullptr);
    if (handle == nullptr) {
        std::printf("BENCH FAIL start: no signal %s\n", name.c_str());
        std::exit(1);
    }
    const int width = vpi_get(vpiSize, handle);
    s_vpi_value word;
    word.format = vpiIntVal;
    word.value.integer = value ? static_cast<PLI_INT32>((1LL << width) - 1) : 0;
    vpi_put_value(handle, &word, nullptr, vpiNoDelay);
}

}  // namespace

// --------------------------------------------------------------------------
// Run
// --------------------------------------------------------------------------

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vomp_row_tb> top{new Vomp_row_tb{context.get(), "TOP"}};
    Verilated::threadContextp(context.get());

    // The release registers and the rst_n synchronizer of every instance
    // start at the values given. The nets that they drive are set to match,
    // because the simulator takes the value that a net holds before the
    // first evaluation as the previous value of its edge triggers, and a net
    // left at the other value would fall at time zero.
    const int release_start = bit_plusarg(context.get(), "start_release");
    const int sync_start = bit_plusarg(context.get(), "start_sync");
    const int rst_n_start = context->commandArgsPlusMatch("power_up")[0] ? 0 : 1;
    for (int k = 0; k < instances; k++) {
        const std::string scope = "TOP.omp_row_tb.dut.u_omp" + std::to_string(k) + ".";
        if (sync_start >= 0) {
            write_signal(scope + "reset_meta", sync_start);
            write_signal(scope + "reset_seen", sync_start);
            write_signal(scope + "reset_seen_intake", sync_start);
            write_signal(scope + "core_rst_n", sync_start | rst_n_start);
            write_signal(scope + "intake_rst_n", sync_start | rst_n_start);
        }
        if (release_start >= 0) {
            write_signal(scope + "release_q", release_start);
            write_signal(scope + "region_rst_n", release_start);
        }
    }

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    top->final();
    return 0;
}
