// Simulation driver for the power runs

#include <cstdio>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vsennar_drp_tb.h"
#include "Vsennar_drp_tb__Dpi.h"

static bool open_requested = false;
static bool close_requested = false;

void power_window_open() { open_requested = true; }

void power_window_close() { close_requested = true; }

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vsennar_drp_tb> top{new Vsennar_drp_tb{context.get()}};

    std::string saif = context->commandArgsPlusMatch("saif=");
    if (saif.empty()) {
        std::fprintf(stderr, "power_main: +saif=FILE is missing\n");
        return 2;
    }
    saif = saif.substr(std::string{"+saif="}.size());

    // Attach the window trace and the snapshot of its first instant.
    // Verilator's SAIF counts a toggle for every bit that is high when the file opens, so a second file
    // holds just that instant and its counts are subtracted afterwards.
    VerilatedSaifC window;
    VerilatedSaifC snapshot;
    top->trace(&window, 99);
    top->trace(&snapshot, 99);

    uint64_t opened_at = 0;
    bool closed = false;
    while (!context->gotFinish()) {
        top->eval();

        // Open both files at the first instant of the window, with times counted from there
        if (open_requested && !window.isOpen() && !closed) {
            opened_at = context->time();
            snapshot.open((saif + ".start").c_str());
            snapshot.dump(0);
            snapshot.close();
            window.open(saif.c_str());
            std::printf("power_main: window opens at %llu ps\n", static_cast<unsigned long long>(opened_at));
        }
        if (window.isOpen()) {
            window.dump(context->time() - opened_at);
        }
        if (close_requested && window.isOpen()) {
            window.close();
            closed = true;
            std::printf("power_main: window closes at %llu ps\n",
                        static_cast<unsigned long long>(context->time()));
        }

        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }

    // Close a window that lasts to the end of the run
    if (window.isOpen()) {
        window.close();
        closed = true;
        std::printf("power_main: window closes at %llu ps, the end of the run\n",
                    static_cast<unsigned long long>(context->time()));
    }
    top->final();
    if (!closed) {
        std::printf("power_main: the window never opened\n");
        return 1;
    }
    if (!context->gotFinish()) {
        std::printf("power_main: the run stopped with no $finish\n");
        return 1;
    }
    return 0;
}
