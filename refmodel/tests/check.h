// Minimal test registry
#pragma once
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

struct TestCase {
  const char* name;
  std::function<void()> body;
};

std::vector<TestCase>& test_registry();
extern int check_failures;

struct TestRegistrar {
  TestRegistrar(const char* name, std::function<void()> body) { test_registry().push_back({name, body}); }
};

#define TEST(name)                                                \
  static void test_##name();                                      \
  static TestRegistrar registrar_##name(#name, test_##name);     \
  static void test_##name()

#define CHECK(condition)                                                                   \
  do {                                                                                     \
    if (!(condition)) {                                                                    \
      ++check_failures;                                                                    \
      std::printf("  %s:%d: check failed: %s\n", __FILE__, __LINE__, #condition);          \
    }                                                                                      \
  } while (0)

#define CHECK_EQ(a, b)                                                                                  \
  do {                                                                                                  \
    const auto value_a = (a);                                                                           \
    const auto value_b = (b);                                                                           \
    if (!(value_a == value_b)) {                                                                        \
      ++check_failures;                                                                                 \
      std::printf("  %s:%d: %s == %s failed (%lld vs %lld)\n", __FILE__, __LINE__, #a, #b,              \
                  (long long)value_a, (long long)value_b);                                              \
    }                                                                                                   \
  } while (0)
