#pragma once

#include <vector>

#include "trace_bench.h"

std::vector<Test<Bench>> trigger_tests();
