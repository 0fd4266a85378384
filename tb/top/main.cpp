// Top-level test runner: one forked child per test, known misses from a file
#include <signal.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <memory>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

#include "registry.h"
#include "setup.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {
std::vector<TopTest>& top_tests() {
  static std::vector<TopTest> tests;
  return tests;
}
}  // namespace tb

using namespace tb;

namespace {

std::map<std::string, std::string> read_misses(const char* path, bool& ok) {
  std::map<std::string, std::string> misses;
  ok = true;
  if (!path) return misses;
  std::ifstream file(path);
  if (!file) {
    std::printf("cannot read %s\n", path);
    ok = false;
    return misses;
  }
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string name;
    fields >> name;
    std::string reason;
    std::getline(fields, reason);
    misses[name] = reason;
  }
  return misses;
}

// 0 pass, 1 fail, 2 crash or time-out
int run_child(const TopTest& test, Env* shared) {
  std::fflush(stdout);
  const pid_t child = fork();
  if (child == 0) {
    alarm(static_cast<unsigned>(test.timeout_seconds));
    std::unique_ptr<Env> own;
    Env* env = shared;
    if (!env) {
      own = std::make_unique<Env>(test.options());
      env = own.get();
    }
    const int before = env->failures();
    const Time start = env->now();
    test.body(*env);
    const int failures = env->failures() - before;
    std::printf("  %d failure(s), %.1f us simulated\n", failures, (env->now() - start) / 1e6);
#if VM_COVERAGE
    if (const char* directory = std::getenv("COVERAGE_DIR"))
      env->context->coveragep()->write((std::string(directory) + "/" + test.name + ".dat").c_str());
#endif
    std::fflush(stdout);
    _exit(failures == 0 ? 0 : 1);
  }
  int status = 0;
  waitpid(child, &status, 0);
  if (WIFEXITED(status)) return WEXITSTATUS(status) == 0 ? 0 : WEXITSTATUS(status) == 1 ? 1 : 2;
  if (WIFSIGNALED(status))
    std::printf("  ended by signal %d%s\n", WTERMSIG(status), WTERMSIG(status) == SIGALRM ? " (time-out)" : "");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* misses_path = nullptr;
  bool list = false;
  bool ci = false;
  bool all = false;
  std::vector<std::string> names;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--list")) list = true;
    else if (!std::strcmp(argv[i], "--ci")) ci = true;
    else if (!std::strcmp(argv[i], "--all")) all = true;
    else if (!std::strcmp(argv[i], "--misses") && i + 1 < argc) misses_path = argv[++i];
    else if (argv[i][0] != '+' && argv[i][0] != '-') names.push_back(argv[i]);
  }

  if (list) {
    for (const TopTest& test : top_tests()) std::printf("%-36s %s\n", test.name.c_str(), test.ci ? "ci" : "full");
    return 0;
  }

  bool misses_ok = true;
  const std::map<std::string, std::string> misses = read_misses(misses_path, misses_ok);
  if (!misses_ok) return 2;
  std::set<std::string> known;
  for (const TopTest& test : top_tests()) known.insert(test.name);
  int unexpected = 0;
  for (const auto& [name, reason] : misses)
    if (!known.count(name)) {
      std::printf("expected-miss entry for an unknown test: %s\n", name.c_str());
      ++unexpected;
    }

  std::vector<const TopTest*> selected;
  for (const TopTest& test : top_tests())
    if (all || (ci && test.ci) || std::find(names.begin(), names.end(), test.name) != names.end())
      selected.push_back(&test);
  for (const std::string& name : names)
    if (!known.count(name)) {
      std::printf("no test named %s\n", name.c_str());
      ++unexpected;
    }
  if (selected.empty()) {
    std::printf("no test selected\n");
    return 2;
  }

  // the shared start runs once, and a failure there fails every test that needs it
  std::unique_ptr<Env> shared;
  bool shared_ok = false;
  for (const TopTest* test : selected)
    if (!test->options) {
      std::printf("START shared bring-up\n");
      const auto start = std::chrono::steady_clock::now();
      shared = std::make_unique<Env>();
      shared_ok = bring_up(*shared) && shared->failures() == 0;
      const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      std::printf("START %s (%.1f s, %.1f us simulated)\n", shared_ok ? "done" : "FAILED", seconds, shared->now() / 1e6);
      break;
    }

  int passed = 0, failed = 0, known_misses = 0;
  for (const TopTest* test : selected) {
    std::printf("RUN  %s\n", test->name.c_str());
    const auto start = std::chrono::steady_clock::now();
    const int result = test->options || shared_ok ? run_child(*test, test->options ? nullptr : shared.get()) : 1;
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    const bool listed = misses.count(test->name) > 0;
    const char* verdict = result == 0 ? "PASS" : result == 1 ? "FAIL" : "ERROR";
    if (result == 0) {
      ++passed;
      if (listed) {
        ++unexpected;
        verdict = "PASS (listed as a known miss: remove it from the list)";
      }
    } else {
      ++failed;
      if (listed) ++known_misses;
      else ++unexpected;
    }
    std::printf("%s %s (%.1f s)%s%s\n", verdict, test->name.c_str(), seconds, listed && result ? " known miss:" : "",
                listed && result ? misses.at(test->name).c_str() : "");
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  std::printf("%d known misses, %d unexpected results\n", known_misses, unexpected);
  return unexpected == 0 ? 0 : 1;
}
