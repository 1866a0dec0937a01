// Planted-fault switch of the netlist cell models

#include <cstdlib>
#include <cstring>

// The bench gives every scenario its own Verilator context without the command line, so
// the switch is read from the environment rather than from a plusarg.
extern "C" int netlist_unsigned_multipliers() {
    const char* value = std::getenv("NETLIST_UNSIGNED_MULTIPLIERS");
    return value != nullptr && std::strcmp(value, "1") == 0;
}
