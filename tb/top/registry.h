// Named top-level tests
#pragma once
#include <functional>
#include <string>
#include <vector>

#include "env.h"

namespace tb {

// A test without options starts from the shared state after bring_up, forked from one run of it.
// A test with options builds its own environment and brings it up itself.
struct TopTest {
  std::string name;
  bool ci;
  double timeout_seconds;
  std::function<void(Env&)> body;
  std::function<EnvOptions()> options;
};

std::vector<TopTest>& top_tests();

struct TopTestRegistrar {
  TopTestRegistrar(const char* name, bool ci, double timeout_seconds, std::function<void(Env&)> body,
                   std::function<EnvOptions()> options = nullptr) {
    top_tests().push_back(TopTest{name, ci, timeout_seconds, body, options});
  }
};

}  // namespace tb
