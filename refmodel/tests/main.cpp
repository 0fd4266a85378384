#include <cstring>

#include "check.h"

std::vector<TestCase>& test_registry() {
  static std::vector<TestCase> registry;
  return registry;
}

int check_failures = 0;

int main(int argc, char** argv) {
  int passed = 0;
  int failed = 0;
  for (const TestCase& test : test_registry()) {
    if (argc > 1 && std::strstr(test.name, argv[1]) == nullptr) continue;
    const int before = check_failures;
    test.body();
    const bool ok = check_failures == before;
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", test.name);
    (ok ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
