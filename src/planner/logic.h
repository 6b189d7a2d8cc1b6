#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace alnasl {

enum class Tri : uint8_t { Zero = 0, One = 1, Unknown = 2 };

inline Tri triNot(Tri a) { return a == Tri::Unknown ? a : (a == Tri::One ? Tri::Zero : Tri::One); }

// A Liberty boolean function, parsed once and evaluated with three-valued logic.
class Expr {
public:
    Expr() = default;
    static Expr parse(const std::string& text);  // throws std::runtime_error

    bool empty() const { return nodes_.empty(); }
    const std::vector<std::string>& variables() const { return variables_; }
    int variableIndex(const std::string& name) const;

    // values[i] is the value of variables()[i]
    Tri eval(const std::vector<Tri>& values) const;

    // Returns +1 when the function equals variable v, -1 when it equals !v, 0 otherwise,
    // with the other variables at the given values.
    int follows(std::vector<Tri> values, int v) const;

    bool isConstant(const std::vector<Tri>& values, Tri* result) const;

private:
    enum class Op : uint8_t { Zero, One, Var, Not, And, Or, Xor };
    struct Node {
        Op op;
        int a = -1;
        int b = -1;
    };
    std::vector<Node> nodes_;
    std::vector<std::string> variables_;
    int root_ = -1;

    friend class ExprParser;
    Tri evalNode(int node, const std::vector<Tri>& values) const;
};

}  // namespace alnasl
