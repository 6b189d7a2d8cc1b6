#pragma once

#include <cmath>
#include <iostream>
#include <string>

namespace check {

inline int& failures() {
    static int count = 0;
    return count;
}

inline void report(bool ok, const std::string& what, const char* file, int line) {
    if (ok) return;
    ++failures();
    std::cerr << file << ":" << line << ": failed: " << what << "\n";
}

inline int finish(const char* name) {
    if (failures() == 0) {
        std::cout << name << ": all checks passed\n";
        return 0;
    }
    std::cout << name << ": " << failures() << " checks failed\n";
    return 1;
}

}  // namespace check

#define CHECK(cond) check::report(static_cast<bool>(cond), #cond, __FILE__, __LINE__)
#define CHECK_EQ(a, b) check::report((a) == (b), #a " == " #b, __FILE__, __LINE__)
#define CHECK_NEAR(a, b, tol) check::report(std::fabs((a) - (b)) <= (tol), #a " near " #b, __FILE__, __LINE__)
