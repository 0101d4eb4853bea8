// =============================================================================
// sae_power_main.cpp
// Gate-level bench driver writing one SAIF window
// =============================================================================

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>

#include "Vpower.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

int pending_action = 0;
int windows_closed = 0;

std::string plus_value(VerilatedContext* context, const char* name)
{
    std::string prefix = std::string("+") + name + "=";
    const char* match = context->commandArgsPlusMatch(prefix.c_str() + 1);
    if (match == nullptr || std::strncmp(match, prefix.c_str(), prefix.size()) != 0)
        return "";
    return std::string(match + prefix.size());
}

// Verilator counts the SAIF duration from time zero, while toggles and high
// times are counted only while the file is open. The duration is rewritten
// to the window's own length, so that activity and duty are per window.
bool set_duration(const std::string& path, uint64_t duration)
{
    std::ifstream input(path);
    std::stringstream buffer;
    buffer << input.rdbuf();
    std::string text = buffer.str();
    const std::string key = "(DURATION ";
    size_t start = text.find(key);
    if (start == std::string::npos)
        return false;
    size_t end = text.find(')', start);
    text.replace(start, end - start + 1, key + std::to_string(duration) + ")");
    std::ofstream output(path, std::ios::trunc);
    output << text;
    return output.good();
}

}  // namespace

// 1 opens the window, 2 closes it
extern "C" void sae_power_window(int action)
{
    pending_action = action;
}

int main(int argc, char** argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vpower>(context.get());

    std::string saif_path = plus_value(context.get(), "power_saif");
    auto saif = std::make_unique<VerilatedSaifC>();
    top->trace(saif.get(), 99);

    uint64_t open_time = 0;
    while (!context->gotFinish()) {
        top->eval();

        // The window opens after the edge that starts it, so the first dump
        // holds the state that the window starts from.
        if (pending_action == 1) {
            if (saif_path.empty()) {
                std::fprintf(stderr, "POWER no +power_saif given\n");
                return 2;
            }
            saif->open(saif_path.c_str());
            open_time = context->time();
        }
        if (saif->isOpen())
            saif->dump(context->time());
        if (pending_action == 2) {
            saif->close();
            if (set_duration(saif_path, context->time() - open_time)) {
                windows_closed++;
            } else {
                std::fprintf(stderr, "POWER could not set the duration of %s\n", saif_path.c_str());
                return 2;
            }
        }
        pending_action = 0;

        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (saif->isOpen())
        saif->close();
    std::printf("POWER SAIF windows written %d\n", windows_closed);
    return 0;
}
