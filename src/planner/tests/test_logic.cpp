#include "check.h"
#include "logic.h"

using alnasl::Expr;
using alnasl::Tri;

int main() {
    // scan flop next state
    Expr next = Expr::parse("(!D * !SE) + (!D * !SI) + (SE * !SI)");
    CHECK_EQ(next.variables().size(), 3u);
    int d = next.variableIndex("D"), se = next.variableIndex("SE"), si = next.variableIndex("SI");
    std::vector<Tri> values(3, Tri::Unknown);
    values[se] = Tri::One;
    CHECK_EQ(next.follows(values, si), -1);
    CHECK_EQ(next.follows(values, d), 0);
    values[se] = Tri::Zero;
    CHECK_EQ(next.follows(values, d), -1);
    CHECK_EQ(next.follows(values, si), 0);

    // precedence: xor over and over or, juxtaposition as and
    Expr mixed = Expr::parse("A B + C ^ D");
    std::vector<Tri> v(4, Tri::Zero);
    v[mixed.variableIndex("A")] = Tri::One;
    v[mixed.variableIndex("B")] = Tri::One;
    CHECK(mixed.eval(v) == Tri::One);

    // mux with a constant select follows one input
    Expr mux = Expr::parse("(S & B) | (!S & A)");
    std::vector<Tri> m(3, Tri::Unknown);
    m[mux.variableIndex("S")] = Tri::One;
    CHECK_EQ(mux.follows(m, mux.variableIndex("B")), 1);
    CHECK_EQ(mux.follows(m, mux.variableIndex("A")), 0);

    // and with an unknown enable does not pass a clock
    Expr gate = Expr::parse("CLK * EN");
    std::vector<Tri> g(2, Tri::Unknown);
    CHECK_EQ(gate.follows(g, gate.variableIndex("CLK")), 0);
    g[gate.variableIndex("EN")] = Tri::One;
    CHECK_EQ(gate.follows(g, gate.variableIndex("CLK")), 1);

    // postfix inversion and constants
    Expr post = Expr::parse("A'");
    std::vector<Tri> p(1, Tri::Zero);
    CHECK(post.eval(p) == Tri::One);
    Tri constant;
    CHECK(Expr::parse("0").isConstant({}, &constant) && constant == Tri::Zero);

    bool threw = false;
    try {
        Expr::parse("(A + B");
    } catch (const std::exception&) {
        threw = true;
    }
    CHECK(threw);
    return check::finish("planner_internal_logic");
}
