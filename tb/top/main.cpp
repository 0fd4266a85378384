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
#include <cstdio>
#include <fstream>
#include <iterator>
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

// A listed miss names the checks that must fail, each with the highest figure it may reach where it has one.
struct ListedCheck {
  std::string name;
  bool bounded = false;
  double bound = 0;
};
struct ListedMiss {
  std::vector<ListedCheck> checks;
  std::string reason;
};

// Each line: test name, its checks joined by commas (check or check<=figure), then the reason.
std::map<std::string, ListedMiss> read_misses(const char* path, bool& ok) {
  std::map<std::string, ListedMiss> misses;
  ok = true;
  if (!path) return misses;
  std::ifstream file(path);
  if (!file) {
    std::printf("cannot read %s\n", path);
    ok = false;
    return misses;
  }
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string name, checks;
    fields >> name >> checks;
    ListedMiss miss;
    std::getline(fields, miss.reason);
    miss.reason.erase(0, miss.reason.find_first_not_of(' '));
    std::istringstream items(checks);
    std::string item;
    bool good = !miss.reason.empty();
    while (good && std::getline(items, item, ',')) {
      ListedCheck check;
      const size_t at = item.find("<=");
      check.name = item.substr(0, at);
      if (at != std::string::npos) {
        char* end = nullptr;
        const std::string figure = item.substr(at + 2);
        check.bound = std::strtod(figure.c_str(), &end);
        check.bounded = true;
        good = !figure.empty() && *end == '\0';
      }
      good = good && !check.name.empty() && check.name.find_first_not_of("abcdefghijklmnopqrstuvwxyz_0123456789") == std::string::npos;
      miss.checks.push_back(check);
    }
    if (!good || miss.checks.empty() || misses.count(name)) {
      std::printf("%s line %d: not a test, its checks and a reason: %s\n", path, number, line.c_str());
      ok = false;
      continue;
    }
    misses[name] = miss;
  }
  return misses;
}

// True when the test's failures are exactly its listed checks, each within its figure; every finding is
// printed either way.
bool only_listed_checks(const std::vector<Env::Failure>& failures, size_t from, const ListedMiss& miss) {
  std::map<std::string, double> worst;
  size_t others = 0;
  for (size_t i = from; i < failures.size(); ++i) {
    const Env::Failure& failure = failures[i];
    const bool listed = std::any_of(miss.checks.begin(), miss.checks.end(),
                                    [&](const ListedCheck& check) { return check.name == failure.check; });
    if (!listed) {
      ++others;
      continue;
    }
    auto [it, fresh] = worst.emplace(failure.check, failure.figure);
    if (!fresh) it->second = std::max(it->second, failure.figure);
  }
  bool only = true;
  if (others) {
    std::printf("  not the listed miss: %zu failure(s) outside its listed checks\n", others);
    only = false;
  }
  for (const ListedCheck& check : miss.checks) {
    char bound[48] = "";
    if (check.bounded) std::snprintf(bound, sizeof bound, ", listed up to %g", check.bound);
    if (!worst.count(check.name)) {
      std::printf("  not the listed miss: listed check %s did not fail\n", check.name.c_str());
      only = false;
    } else if (check.bounded && !(worst[check.name] <= check.bound)) {
      std::printf("  not the listed miss: check %s reached %.3f%s\n", check.name.c_str(), worst[check.name], bound);
      only = false;
    } else {
      std::printf("  listed check %s failed at %.3f%s\n", check.name.c_str(), worst[check.name], bound);
    }
  }
  return only;
}

// Each line: first and last port, first and last cause, then the reason. The counters in the range are left
// out of the model comparison, except by tests that check them on purpose.
std::string waiver_path;
std::map<int, std::string> waived_counters() {
  std::map<int, std::string> out;
  if (waiver_path.empty()) return out;
  std::ifstream file(waiver_path);
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    int port_first, port_last, cause_first, cause_last;
    if (!(fields >> port_first >> port_last >> cause_first >> cause_last)) continue;
    std::string reason;
    std::getline(fields, reason);
    for (int p = port_first; p <= port_last; ++p)
      for (int c = cause_first; c <= cause_last; ++c) out[rimini::counter_index(p, c)] = reason;
  }
  return out;
}

constexpr int kListedMiss = 3;

// A running test: its child process and the file that holds the child's output.
struct Running {
  const TopTest* test;
  pid_t pid;
  std::string log;
  std::chrono::steady_clock::time_point start;
};

Running start_child(const TopTest& test, Env* shared, const ListedMiss* listed) {
  const char* directory = std::getenv("TMPDIR");
  std::string pattern = std::string(directory && *directory ? directory : "/tmp") + "/rimini-tb-XXXXXX";
  std::vector<char> path(pattern.begin(), pattern.end());
  path.push_back('\0');
  const int fd = mkstemp(path.data());
  std::fflush(stdout);
  const pid_t child = fork();
  if (child == 0) {
    dup2(fd, 1);
    dup2(fd, 2);
    alarm(static_cast<unsigned>(test.timeout_seconds));
    std::unique_ptr<Env> own;
    Env* env = shared;
    if (!env) {
      own = std::make_unique<Env>(test.options());
      env = own.get();
    }
    const int before = env->failures();
    const Time start = env->now();
    env->counters_waived = waived_counters();
    if (!env->counters_waived.empty() && env->use_waivers)
      std::printf("  %zu counters waived: %s\n", env->counters_waived.size(), env->counters_waived.begin()->second.c_str());
    test.body(*env);
    const int failures = env->failures() - before;
    std::printf("  %d failure(s), %.1f us simulated\n", failures, (env->now() - start) / 1e6);
    const bool miss = failures && listed && only_listed_checks(env->failure_list(), before, *listed);
#if VM_COVERAGE
    if (const char* directory = std::getenv("COVERAGE_DIR"))
      env->context->coveragep()->write((std::string(directory) + "/" + test.name + ".dat").c_str());
#endif
    std::fflush(stdout);
    _exit(failures == 0 ? 0 : miss ? kListedMiss : 1);
  }
  close(fd);
  return Running{&test, child, path.data(), std::chrono::steady_clock::now()};
}

// 0 pass, 1 fail, 2 crash or time-out, 3 exactly the listed miss
int finish_child(const Running& running, int status) {
  std::ifstream log(running.log);
  std::printf("RUN  %s\n%s", running.test->name.c_str(), std::string(std::istreambuf_iterator<char>(log), {}).c_str());
  std::remove(running.log.c_str());
  if (WIFEXITED(status)) {
    const int code = WEXITSTATUS(status);
    return code == 0 || code == 1 || code == kListedMiss ? code : 2;
  }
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
  int jobs = std::getenv("TB_JOBS") ? std::atoi(std::getenv("TB_JOBS")) : 1;
  std::vector<std::string> names;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--list")) list = true;
    else if (!std::strcmp(argv[i], "--ci")) ci = true;
    else if (!std::strcmp(argv[i], "--all")) all = true;
    else if (!std::strcmp(argv[i], "--misses") && i + 1 < argc) misses_path = argv[++i];
    else if (!std::strcmp(argv[i], "--waivers") && i + 1 < argc) waiver_path = argv[++i];
    else if (!std::strcmp(argv[i], "--jobs") && i + 1 < argc) jobs = std::max(1, std::atoi(argv[++i]));
    else if (argv[i][0] != '+' && argv[i][0] != '-') names.push_back(argv[i]);
  }

  if (list) {
    for (const TopTest& test : top_tests()) std::printf("%-36s %s\n", test.name.c_str(), test.ci ? "ci" : "full");
    return 0;
  }

  bool misses_ok = true;
  const std::map<std::string, ListedMiss> misses = read_misses(misses_path, misses_ok);
  if (!misses_ok) return 2;
  std::set<std::string> known;
  for (const TopTest& test : top_tests()) known.insert(test.name);
  int unexpected = 0;
  for (const auto& [name, miss] : misses)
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

  // tests run side by side, each in its own child, and report in the order they end
  int passed = 0, failed = 0, known_misses = 0;
  std::vector<Running> running;
  size_t next = 0;
  while (next < selected.size() || !running.empty()) {
    while (next < selected.size() && static_cast<int>(running.size()) < jobs) {
      const TopTest* test = selected[next++];
      if (!test->options && !shared_ok) {
        std::printf("RUN  %s\n  not run: the shared bring-up failed\nFAIL %s\n", test->name.c_str(), test->name.c_str());
        ++failed;
        ++unexpected;
        continue;
      }
      const auto listed = misses.find(test->name);
      running.push_back(start_child(*test, test->options ? nullptr : shared.get(),
                                    listed == misses.end() ? nullptr : &listed->second));
    }
    if (running.empty()) break;
    int status = 0;
    const pid_t done = wait(&status);
    auto it = std::find_if(running.begin(), running.end(), [&](const Running& r) { return r.pid == done; });
    if (it == running.end()) continue;
    const Running finished = *it;
    running.erase(it);
    const TopTest* test = finished.test;
    const int result = finish_child(finished, status);
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - finished.start).count();
    const bool listed = misses.count(test->name) > 0;
    std::string verdict = result == 0 ? "PASS" : result == 1 ? "FAIL" : result == kListedMiss ? "MISS" : "ERROR";
    std::string detail;
    if (result == 0) {
      ++passed;
      if (listed) {
        ++unexpected;
        detail = " listed as a known miss: remove it from the list";
      }
    } else {
      ++failed;
      if (result == kListedMiss) {
        ++known_misses;
        detail = " known miss: " + misses.at(test->name).reason;
      } else {
        ++unexpected;
        if (listed && result == 1) detail = " listed as a known miss, but failed beyond it";
        if (listed && result == 2) detail = " listed as a known miss, which a crash or time-out never is";
      }
    }
    std::printf("%s %s (%.1f s)%s\n", verdict.c_str(), test->name.c_str(), seconds, detail.c_str());
    std::fflush(stdout);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  std::printf("%d known misses, %d unexpected results\n", known_misses, unexpected);
  return unexpected == 0 ? 0 : 1;
}
