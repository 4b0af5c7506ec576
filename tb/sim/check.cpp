#include "check.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace tb {

bool Checker::expect(bool condition, const std::string& what) {
  checks_++;
  if (!condition)
    fail(what);
  return condition;
}

void Checker::fail(const std::string& what) {
  failures_++;
  if (messages_.size() < 40)
    messages_.push_back("error: " + what);
}

void Checker::note(const std::string& what) { messages_.push_back("note: " + what); }

std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

int run_main(int argc, char** argv) {
  Options options;
  std::string name;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument == "--list") {
      for (const TestCase& test : registry())
        std::printf("%s\n", test.name.c_str());
      return 0;
    } else if (argument == "--seed" && i + 1 < argc) {
      options.seed = std::strtoull(argv[++i], nullptr, 0);
    } else if (argument == "--inject" && i + 1 < argc) {
      options.inject = argv[++i];
    } else if (argument == "--cases" && i + 1 < argc) {
      options.cases = argv[++i];
    } else if (argument == "--verbose") {
      options.verbose = true;
    } else {
      name = argument;
    }
  }

  for (const TestCase& test : registry()) {
    if (test.name != name)
      continue;
    Checker checker;
    try {
      test.run(checker, options);
    } catch (const std::exception& exception) {
      checker.fail(std::string("exception: ") + exception.what());
    }
    for (const std::string& message : checker.messages())
      std::printf("%s\n", message.c_str());
    std::printf("%s %s (%llu checks, %llu failed%s%s)\n", checker.passed() ? "PASS" : "FAIL",
                name.c_str(), (unsigned long long)checker.checks(),
                (unsigned long long)checker.failures(), options.inject.empty() ? "" : ", injected ",
                options.inject.c_str());
    return checker.passed() ? 0 : 1;
  }
  std::printf("FAIL %s (no such test)\n", name.c_str());
  return 2;
}

}  // namespace tb
