#include "logic.h"

#include <cctype>
#include <stdexcept>

namespace alnasl {

class ExprParser {
public:
    ExprParser(const std::string& text, Expr& expr) : text_(text), expr_(expr) {}

    void run() {
        expr_.root_ = parseOr();
        skipSpace();
        if (pos_ != text_.size())
            fail("unexpected '" + std::string(1, text_[pos_]) + "'");
    }

private:
    const std::string& text_;
    Expr& expr_;
    size_t pos_ = 0;

    [[noreturn]] void fail(const std::string& why) {
        throw std::runtime_error("function \"" + text_ + "\": " + why);
    }

    void skipSpace() {
        while (pos_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[pos_]))) ++pos_;
    }

    int add(Expr::Op op, int a = -1, int b = -1) {
        expr_.nodes_.push_back({op, a, b});
        return static_cast<int>(expr_.nodes_.size()) - 1;
    }

    static bool identStart(char c) { return std::isalpha(static_cast<unsigned char>(c)) || c == '_'; }
    static bool identChar(char c) {
        return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '[' || c == ']' || c == '.';
    }

    bool startsPrimary() {
        skipSpace();
        if (pos_ >= text_.size()) return false;
        char c = text_[pos_];
        return c == '(' || c == '!' || c == '0' || c == '1' || identStart(c);
    }

    int parseOr() {
        int left = parseAnd();
        for (;;) {
            skipSpace();
            if (pos_ < text_.size() && (text_[pos_] == '+' || text_[pos_] == '|')) {
                ++pos_;
                left = add(Expr::Op::Or, left, parseAnd());
            } else {
                return left;
            }
        }
    }

    // Juxtaposition is an AND in Liberty, so "A B" reads as "A * B".
    int parseAnd() {
        int left = parseXor();
        for (;;) {
            skipSpace();
            if (pos_ < text_.size() && (text_[pos_] == '*' || text_[pos_] == '&')) {
                ++pos_;
                left = add(Expr::Op::And, left, parseXor());
            } else if (startsPrimary()) {
                left = add(Expr::Op::And, left, parseXor());
            } else {
                return left;
            }
        }
    }

    int parseXor() {
        int left = parseUnary();
        for (;;) {
            skipSpace();
            if (pos_ < text_.size() && text_[pos_] == '^') {
                ++pos_;
                left = add(Expr::Op::Xor, left, parseUnary());
            } else {
                return left;
            }
        }
    }

    int parseUnary() {
        skipSpace();
        if (pos_ < text_.size() && text_[pos_] == '!') {
            ++pos_;
            return add(Expr::Op::Not, parseUnary());
        }
        int node = parsePrimary();
        for (;;) {
            skipSpace();
            if (pos_ < text_.size() && text_[pos_] == '\'') {
                ++pos_;
                node = add(Expr::Op::Not, node);
            } else {
                return node;
            }
        }
    }

    int parsePrimary() {
        skipSpace();
        if (pos_ >= text_.size()) fail("ends early");
        char c = text_[pos_];
        if (c == '(') {
            ++pos_;
            int node = parseOr();
            skipSpace();
            if (pos_ >= text_.size() || text_[pos_] != ')') fail("missing ')'");
            ++pos_;
            return node;
        }
        if (c == '0' || c == '1') {
            ++pos_;
            return add(c == '1' ? Expr::Op::One : Expr::Op::Zero);
        }
        if (!identStart(c)) fail("unexpected '" + std::string(1, c) + "'");
        size_t start = pos_;
        while (pos_ < text_.size() && identChar(text_[pos_])) ++pos_;
        std::string name = text_.substr(start, pos_ - start);
        int index = expr_.variableIndex(name);
        if (index < 0) {
            expr_.variables_.push_back(name);
            index = static_cast<int>(expr_.variables_.size()) - 1;
        }
        return add(Expr::Op::Var, index);
    }
};

Expr Expr::parse(const std::string& text) {
    Expr expr;
    ExprParser parser(text, expr);
    parser.run();
    return expr;
}

int Expr::variableIndex(const std::string& name) const {
    for (size_t i = 0; i < variables_.size(); ++i)
        if (variables_[i] == name) return static_cast<int>(i);
    return -1;
}

Tri Expr::evalNode(int node, const std::vector<Tri>& values) const {
    const Node& n = nodes_[node];
    switch (n.op) {
    case Op::Zero: return Tri::Zero;
    case Op::One: return Tri::One;
    case Op::Var: return n.a < static_cast<int>(values.size()) ? values[n.a] : Tri::Unknown;
    case Op::Not: return triNot(evalNode(n.a, values));
    case Op::And: {
        Tri a = evalNode(n.a, values);
        if (a == Tri::Zero) return a;
        Tri b = evalNode(n.b, values);
        if (b == Tri::Zero) return b;
        return (a == Tri::One && b == Tri::One) ? Tri::One : Tri::Unknown;
    }
    case Op::Or: {
        Tri a = evalNode(n.a, values);
        if (a == Tri::One) return a;
        Tri b = evalNode(n.b, values);
        if (b == Tri::One) return b;
        return (a == Tri::Zero && b == Tri::Zero) ? Tri::Zero : Tri::Unknown;
    }
    case Op::Xor: {
        Tri a = evalNode(n.a, values);
        Tri b = evalNode(n.b, values);
        if (a == Tri::Unknown || b == Tri::Unknown) return Tri::Unknown;
        return a == b ? Tri::Zero : Tri::One;
    }
    }
    return Tri::Unknown;
}

Tri Expr::eval(const std::vector<Tri>& values) const {
    if (root_ < 0) return Tri::Unknown;
    return evalNode(root_, values);
}

int Expr::follows(std::vector<Tri> values, int v) const {
    if (v < 0 || v >= static_cast<int>(values.size())) return 0;
    values[v] = Tri::Zero;
    Tri low = eval(values);
    values[v] = Tri::One;
    Tri high = eval(values);
    if (low == Tri::Zero && high == Tri::One) return 1;
    if (low == Tri::One && high == Tri::Zero) return -1;
    return 0;
}

bool Expr::isConstant(const std::vector<Tri>& values, Tri* result) const {
    Tri value = eval(values);
    if (result) *result = value;
    return value != Tri::Unknown;
}

}  // namespace alnasl
