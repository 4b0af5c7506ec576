#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace tb {

struct Options {
  uint64_t seed = 1;
  std::string inject;        // name of a planted fault, empty for none
  std::string cases = "tests/cases";
  bool verbose = false;
};

// Collects the outcome of every check of one test. A test that made no check
// at all is a failure, never a pass.
class Checker {
 public:
  bool expect(bool condition, const std::string& what);
  void fail(const std::string& what);
  void note(const std::string& what);

  bool passed() const { return checks_ > 0 && failures_ == 0; }
  uint64_t checks() const { return checks_; }
  uint64_t failures() const { return failures_; }
  const std::vector<std::string>& messages() const { return messages_; }

 private:
  uint64_t checks_ = 0;
  uint64_t failures_ = 0;
  std::vector<std::string> messages_;
};

struct TestCase {
  std::string name;
  std::function<void(Checker&, const Options&)> run;
};

std::vector<TestCase>& registry();

struct Register {
  Register(const std::string& name, std::function<void(Checker&, const Options&)> run) {
    registry().push_back({name, run});
  }
};

int run_main(int argc, char** argv);

}  // namespace tb
