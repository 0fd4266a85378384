// Named top-level tests
#pragma once
#include <functional>
#include <string>
#include <vector>

#include "env.h"

namespace tb {

struct TopTest {
  std::string name;
  bool ci;
  double timeout_seconds;
  std::function<EnvOptions()> options;
  std::function<void(Env&)> body;
};

std::vector<TopTest>& top_tests();

struct TopTestRegistrar {
  TopTestRegistrar(const char* name, bool ci, double timeout_seconds, std::function<void(Env&)> body,
                   std::function<EnvOptions()> options = [] { return EnvOptions(); }) {
    top_tests().push_back(TopTest{name, ci, timeout_seconds, options, body});
  }
};

}  // namespace tb
