#pragma once

#include <stdexcept>
#include <string>

namespace alnasl {

// The kind is one of the error names of the specification's error table.
class PlanError : public std::runtime_error {
public:
    PlanError(const std::string& kind, const std::string& cause)
        : std::runtime_error(kind + ": " + cause), kind_(kind) {}
    const std::string& kind() const { return kind_; }

private:
    std::string kind_;
};

inline PlanError badInput(const std::string& cause) { return PlanError("bad snapshot or plan", cause); }

}  // namespace alnasl
