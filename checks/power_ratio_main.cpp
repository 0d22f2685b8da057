#include "Vmud_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

// each window is traced by two dumps that open together at its start. One closes at once and the other at
// the window's end, and the difference of the two holds the window alone. Verilator's dump counts a first
// transition for every bit that is high when it opens, and it counts the time before it opened as low time.
// Only the opening dumps of the two overlap, because a second dump taken in the same time step misses
// changes that the first has already cleared.

struct Window {
  std::string name;
  uint64_t start;
  uint64_t end;
  bool opened = false;
  std::unique_ptr<VerilatedSaifC> head;
  std::unique_ptr<VerilatedSaifC> whole;
};

static uint64_t picoseconds(const std::string& text) {
  return static_cast<uint64_t>(std::strtod(text.c_str(), nullptr) * 1000.0 + 0.5);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vmud_tb>(context.get());

  std::string prefix = "activity";
  std::vector<Window> windows;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument.rfind("+activity_prefix=", 0) == 0) {
      prefix = argument.substr(17);
    } else if (argument.rfind("+window=", 0) == 0) {
      std::string fields = argument.substr(8);
      size_t first = fields.find(',');
      size_t second = fields.find(',', first + 1);
      if (first == std::string::npos || second == std::string::npos) {
        std::fprintf(stderr, "window needs name,start_ns,end_ns: %s\n", argument.c_str());
        return 2;
      }
      Window window;
      window.name = fields.substr(0, first);
      window.start = picoseconds(fields.substr(first + 1, second - first - 1));
      window.end = picoseconds(fields.substr(second + 1));
      if (window.end <= window.start) {
        std::fprintf(stderr, "window %s is empty\n", window.name.c_str());
        return 2;
      }
      window.head = std::make_unique<VerilatedSaifC>();
      window.whole = std::make_unique<VerilatedSaifC>();
      top->trace(window.head.get(), 99);
      top->trace(window.whole.get(), 99);
      windows.push_back(std::move(window));
    }
  }

  while (!context->gotFinish()) {
    top->eval();
    uint64_t now = context->time();
    for (auto& window : windows) {
      if (now < window.start)
        continue;
      if (!window.opened && now < window.end) {
        window.opened = true;
        window.head->open((prefix + "_" + window.name + "_head.saif").c_str());
        window.whole->open((prefix + "_" + window.name + "_whole.saif").c_str());
        window.head->dump(now);
        window.head->close();
        std::printf("ACTIVITY %s opened at %llu ps\n", window.name.c_str(), (unsigned long long)now);
      }
      if (window.whole->isOpen()) {
        window.whole->dump(now);
        if (now >= window.end) {
          window.whole->close();
          std::printf("ACTIVITY %s closed at %llu ps\n", window.name.c_str(), (unsigned long long)now);
        }
      }
    }
    if (!top->eventsPending())
      break;
    context->time(top->nextTimeSlot());
  }

  top->final();
  for (auto& window : windows)
    if (!window.opened || window.whole->isOpen()) {
      std::printf("ACTIVITY %s window not reached before the end of the run\n", window.name.c_str());
      window.whole->close();
    }
  return 0;
}
