#include <string>
#include <vector>

#include "check.h"
#include "library.h"
#include "classify.h"
#include "error.h"
#include "plan.h"
#include "planner.h"
#include "snapshot.h"

using namespace alnasl;

namespace {

const char* kDesign = R"snap(
port clk_core input 10000 0 clk_core
port clk_tx input 50000 0 clk_tx
port scan_en input 30000 0 scan_en
port test_mode input 32000 0 test_mode
port scan_in[0] input 20000 0 scan_in[0]
port scan_out[0] output 21000 0 tie_lo
port scan_in[1] input 40000 0 scan_in[1]
port scan_out[1] output 41000 0 tie_lo
port rst_n input 0 30000 rst_n
port din input 0 20000 din
inst u_ram0 fakeram7_256x32 24000 15000 R0 fixed halo=2000,2000,2000,2000
inst u_icg ICGx1_ASAP7_75t_R 8000 5400 N placed
inst u_tie TIELOx1_ASAP7_75t_R 30000 2700 N placed
inst c0 SDFHx1_ASAP7_75t_R 5000 8100 N placed
inst c1 SDFHx1_ASAP7_75t_R 9000 10800 N placed
inst c2 SDFHx1_ASAP7_75t_R 14000 20250 N placed
inst c3 SDFHx1_ASAP7_75t_R 6000 30240 N placed
inst c4 SDFHx1_ASAP7_75t_R 12000 40500 N placed
inst c5 SDFHx1_ASAP7_75t_R 18000 50220 N placed
inst t0 SDFHx1_ASAP7_75t_R 45000 8100 N placed
inst t1 SDFHx1_ASAP7_75t_R 48000 20250 N placed
inst t2 SDFHx1_ASAP7_75t_R 52000 30240 N placed
inst t3 SDFHx1_ASAP7_75t_R 44000 40500 N placed
inst tf0 SDFLx1_ASAP7_75t_R 50000 45090 N placed
inst tf1 SDFLx1_ASAP7_75t_R 54000 50220 N placed
inst u_inv INVx1_ASAP7_75t_R 30000 8100 N placed
inst s1 SDFHx1_ASAP7_75t_R 20000 8100 N placed
inst s2 SDFHx1_ASAP7_75t_R 21000 8100 N placed
inst a0 DFFASRHQNx1_ASAP7_75t_R 3000 3000 N placed
inst dbg SDFHx1_ASAP7_75t_R 3000 55080 N placed
inst keep SDFHx1_ASAP7_75t_R 5000 55080 N placed dont_touch
inst r0 SDFHx1_ASAP7_75t_R 3000 20250 N placed
net clk_core clock @ clk_core u_icg CLK s1 CLK s2 CLK a0 CLK dbg CLK keep CLK r0 CLK u_ram0 clk
net gclk clock u_icg GCLK c0 CLK c1 CLK c2 CLK c3 CLK c4 CLK c5 CLK
net clk_tx clock @ clk_tx t0 CLK t1 CLK t2 CLK t3 CLK tf0 CLK tf1 CLK
net scan_en scan @ scan_en c0 SE c1 SE c2 SE c3 SE c4 SE c5 SE t0 SE t1 SE t2 SE t3 SE tf0 SE tf1 SE s1 SE s2 SE dbg SE keep SE r0 SE
net test_mode signal @ test_mode
net tie_lo tieoff u_tie L u_icg SE c0 SI c1 SI c2 SI c3 SI c4 SI c5 SI t0 SI t1 SI t2 SI t3 SI tf0 SI tf1 SI s1 SI s2 SI dbg SI keep SI r0 SI @ scan_out[0] @ scan_out[1]
net c0_q signal c0 QN c1 D u_icg ENA
net c1_q signal c1 QN c2 D
net c2_q signal c2 QN c3 D
net c3_q signal c3 QN c4 D
net c4_q signal c4 QN c5 D
net c5_q signal c5 QN c0 D
net t0_q signal t0 QN t1 D u_inv A
net t1_q signal t1 QN t2 D
net t2_q signal t2 QN t3 D
net t3_q signal t3 QN tf0 D
net tf0_q signal tf0 QN tf1 D
net tf1_q signal tf1 QN t0 D
net t0_n signal u_inv Y s1 D
net s1_q signal s1 QN s2 D
net s2_q signal s2 QN dbg D
net rst_n reset @ rst_n a0 RESETN a0 SETN
net din signal @ din r0 D a0 D
net scan_in[0] scan @ scan_in[0]
net scan_in[1] scan @ scan_in[1]
clock clk_core 800 clk_core
clock clk_tx 900 clk_tx
async_clocks clk_core clk_tx
async_input rst_n
spec chains 2
spec scan_in scan_in[0] scan_in[1]
spec scan_out scan_out[0] scan_out[1]
spec scan_enable scan_en
spec test_mode test_mode
spec shift_period 10000
spec mix_all
spec exclude dbg "read by the debug port only"
spec option hold_target_ps 20
slack c3 QN -35
slack c4 QN 100
drive c3 QN 2.0 46.08 50 320
)snap";

std::string base() { return std::string(kLibrary) + kDesign; }

// Replaces the first line that starts with key, or appends when key is empty.
std::string edit(std::string text, const std::string& key, const std::string& line) {
    if (!key.empty()) {
        size_t at = text.find("\n" + key);
        if (at != std::string::npos) {
            size_t end = text.find('\n', at + 1);
            text.replace(at + 1, end - at - 1, line);
            return text;
        }
    }
    return text + line + "\n";
}

std::string planText(const std::string& text) { return formatPlan(makePlan(parseSnapshot(text))); }

std::string errorOf(const std::string& text) {
    try {
        makePlan(parseSnapshot(text));
    } catch (const PlanError& e) {
        return e.what();
    }
    return "";
}

bool has(const std::string& text, const std::string& line) { return text.find(line) != std::string::npos; }

Reason reasonOf(const std::string& text, const std::string& inst, std::string* detail = nullptr, std::string* cls = nullptr) {
    Snapshot snap = parseSnapshot(text);
    CaseAnalysis cases(snap);
    Classifier classifier(snap, cases);
    classifier.run();
    const Element& e = classifier.elements.at(snap.findInst(inst));
    if (detail) *detail = e.detail;
    if (cls) *cls = e.cls < 0 ? "" : classifier.classNames[e.cls];
    return e.reason;
}

}  // namespace

int main() {
    // pass 1 on the small design
    std::string plan = planText(base());
    CHECK(has(plan, "pass 1\n"));
    CHECK(has(plan, "chain 0 scan_in[0] scan_out[0]\nelem 0 tf"));
    CHECK(has(plan, "stat scan_flops 13\n"));
    CHECK(has(plan, "stat longest_chain 7\n"));
    CHECK(has(plan, "stat shortest_chain 6\n"));
    CHECK(has(plan, "cell scan_lockup_1_1 DLLx1_ASAP7_75t_R"));
    {
        // the latch joins the clock net of the flop before it
        size_t latch = plan.find("\nelem 1 scan_lockup_1_1 ");
        size_t start = plan.rfind("\nelem 1 ", latch - 1);
        std::string launcher = plan.substr(start + 8, plan.find(' ', start + 8) - start - 8);
        Snapshot snap = parseSnapshot(base());
        int inst = snap.findInst(launcher);
        std::string clockNet = snap.nets[snap.insts[inst].pinNet[snap.master(inst).pin("CLK")]].name;
        CHECK(has(plan, "connect scan_lockup_1_1 CLK " + clockNet + "\n"));
        CHECK(has(plan, "connect scan_lockup_1_1 D " + launcher + "_q\n"));
    }
    CHECK(has(plan, "connect u_icg SE scan_en\n"));
    CHECK(has(plan, "off a0 no_scan_cell"));
    CHECK(has(plan, "off dbg excluded \"read by the debug port only\""));
    CHECK(has(plan, "off keep dont_touch"));
    CHECK(has(plan, "off s1 synchronizer \"first stage from clk_tx\""));
    CHECK(has(plan, "off s2 synchronizer \"stage 2 after s1\""));
    CHECK(has(plan, "hop 0 @ scan_in[0] "));
    CHECK(plan == planText(base()));

    // fall pieces come first on every chain
    {
        bool seenRise = false, ok = true;
        int chain = -1;
        size_t at = 0;
        while ((at = plan.find("\nelem ", at)) != std::string::npos) {
            size_t end = plan.find('\n', at + 1);
            std::string line = plan.substr(at + 1, end - at - 1);
            int index = std::stoi(line.substr(5));
            if (index != chain) {
                chain = index;
                seenRise = false;
            }
            bool fall = line.size() > 5 && line.compare(line.size() - 5, 5, "/fall") == 0;
            if (fall && seenRise) ok = false;
            seenRise = seenRise || !fall;
            at = end;
        }
        CHECK(ok);
    }

    // a transmit flop behind a clock inverter is class fall, and its latch into another
    // fall class is a DLLx1 on its own inverted net
    {
        std::string text = base();
        text = edit(text, "net clk_tx clock", "net clk_tx clock @ clk_tx u_cinv A tf0 CLK tf1 CLK");
        text = edit(text, "", "inst u_cinv INVx1_ASAP7_75t_R 46000 2700 N placed");
        text = edit(text, "", "net clk_tx_n clock u_cinv Y t0 CLK t1 CLK t2 CLK t3 CLK");
        text = edit(text, "spec mix_all", "spec mix 0 clk_tx/fall clk_core/rise");
        text = edit(text, "", "spec option lockup_rise DLLx1");
        std::string cls;
        CHECK(reasonOf(text, "t1", nullptr, &cls) == Reason::Chainable);
        CHECK_EQ(cls, std::string("clk_tx/fall"));
        reasonOf(text, "tf0", nullptr, &cls);
        CHECK_EQ(cls, std::string("clk_tx/fall"));
        std::string p = planText(text);
        CHECK(has(p, "elem 0 t") || has(p, "elem 1 t"));
    }
    {
        // the review case: clk_tx behind an inverter next to a falling-edge receive flop
        std::string text = base();
        text = edit(text, "net clk_tx clock", "net clk_tx clock @ clk_tx u_cinv A");
        text = edit(text, "", "inst u_cinv INVx1_ASAP7_75t_R 46000 2700 N placed");
        text = edit(text, "", "net clk_tx_n clock u_cinv Y t0 CLK t1 CLK t2 CLK t3 CLK");
        text = edit(text, "port clk_tx", "port clk_tx input 50000 0 clk_tx\nport clk_rx input 52000 0 clk_rx");
        text = edit(text, "", "net clk_rx clock @ clk_rx tf0 CLK tf1 CLK");
        text = edit(text, "clock clk_tx", "clock clk_tx 900 clk_tx\nclock clk_rx 900 clk_rx");
        text = edit(text, "spec chains", "spec chains 1");
        text = edit(text, "spec scan_in", "spec scan_in scan_in[0]");
        text = edit(text, "spec scan_out", "spec scan_out scan_out[0]");
        text = edit(text, "spec mix_all", "spec mix 0 clk_tx/fall clk_rx/fall clk_core/rise");
        std::string p = planText(text);
        std::string cls;
        reasonOf(text, "t0", nullptr, &cls);
        CHECK_EQ(cls, std::string("clk_tx/fall"));
        // the transmit flops launch on their own inverted net into a falling receive flop,
        // or the receive flops launch into them: either way the latch follows the launcher
        bool txFirst = p.find("clk_rx/fall") > p.find("clk_tx/fall");
        if (txFirst) {
            CHECK(has(p, "DLLx1_ASAP7_75t_R"));
            CHECK(has(p, " CLK clk_tx_n\n"));
        } else {
            CHECK(has(p, "DHLx1_ASAP7_75t_R"));
            CHECK(has(p, " CLK clk_rx\n"));
        }
        // fall into rise needs no latch, so one latch in all
        CHECK(has(p, "stat lockup_latches 1\n"));
    }

    // clock muxes follow the case analysis
    {
        std::string text = base();
        text = edit(text, "net clk_tx clock", "net clk_tx clock @ clk_tx u_mux B tf0 CLK tf1 CLK");
        text = edit(text, "", "inst u_mux MUX2x1_ASAP7_75t_R 46000 2700 N placed");
        text = edit(text, "", "net clk_mux clock u_mux Y t0 CLK t1 CLK t2 CLK t3 CLK");
        text = edit(text, "net test_mode", "net test_mode signal @ test_mode u_mux S");
        text = edit(text, "net din", "net din signal @ din r0 D a0 D u_mux A");
        std::string cls;
        CHECK(reasonOf(text, "t0", nullptr, &cls) == Reason::Chainable);
        CHECK_EQ(cls, std::string("clk_tx/rise"));
        // with the select free the clock is not controlled
        std::string free = edit(text, "net test_mode", "net test_mode signal @ test_mode");
        free = edit(free, "", "net sel signal @ din2 u_mux S");
        free = edit(free, "port din", "port din input 0 20000 din\nport din2 input 0 21000 sel");
        std::string detail;
        CHECK(reasonOf(free, "t0", &detail) == Reason::ClockUncontrolled);
        CHECK(has(detail, "u_mux"));
    }

    // the scan-in ports get port buffers, fed from the ports' own nets
    CHECK(has(plan, "cell scan_port_in_0 BUFx2_ASAP7_75t_R "));
    CHECK(has(plan, "connect scan_port_in_1 A scan_in[1]\nconnect scan_port_in_1 Y scan_net_port_in_1\n"));

    // gate test pins on a placed scan-enable tree: the nearest net that feeds chained SE pins,
    // never the port's own net, and any net of the tree when none feeds them
    {
        std::string text = base();
        const std::string others = " t0 SE t1 SE t2 SE t3 SE tf0 SE tf1 SE s1 SE s2 SE dbg SE keep SE r0 SE";
        text = edit(text, "net scan_en", "net scan_en scan @ scan_en u_se_in A");
        text = edit(text, "", "inst u_se_in BUFx2_ASAP7_75t_R 30000 1080 N placed");
        text = edit(text, "", "inst u_se_a BUFx2_ASAP7_75t_R 8000 8100 N placed");
        text = edit(text, "", "inst u_se_b BUFx2_ASAP7_75t_R 48000 8100 N placed");
        text = edit(text, "", "net se_in signal u_se_in Y u_se_a A u_se_b A");
        text = edit(text, "", "net se_a signal u_se_a Y c0 SE c1 SE c2 SE c3 SE c4 SE c5 SE");
        text = edit(text, "", "net se_b signal u_se_b Y" + others);
        CHECK(has(planText(text), "connect u_icg SE se_a\n"));
        std::string near = edit(text, "inst u_se_b", "inst u_se_b BUFx2_ASAP7_75t_R 9000 5400 N placed");
        CHECK(has(planText(near), "connect u_icg SE se_b\n"));

        std::string muxed = edit(text, "net se_in", "net se_in signal u_se_in Y u_se_mux B");
        muxed = edit(muxed, "net se_a", "net se_a signal u_se_mux Y c0 SE c1 SE c2 SE c3 SE c4 SE c5 SE" + others);
        muxed = edit(muxed, "inst u_se_a", "inst u_se_mux MUX2x1_ASAP7_75t_R 8000 8100 N placed");
        muxed = edit(muxed, "inst u_se_b", "");
        muxed = edit(muxed, "net se_b", "");
        muxed = edit(muxed, "net test_mode", "net test_mode signal @ test_mode u_se_mux S");
        CHECK(reasonOf(muxed, "c0") == Reason::Chainable);
        CHECK(has(planText(muxed), "connect u_icg SE se_in\n"));
    }

    // a dont_touch gate that stays closed stops the clock
    {
        std::string text = edit(base(), "inst u_icg", "inst u_icg ICGx1_ASAP7_75t_R 8000 5400 N placed dont_touch");
        std::string detail;
        CHECK(reasonOf(text, "c0", &detail) == Reason::ClockUncontrolled);
        CHECK(has(detail, "u_icg"));
        // a gate held open by test mode needs no edit
        std::string held = edit(base(), "net test_mode", "net test_mode signal @ test_mode u_icg SE");
        held = edit(held, "net tie_lo", "net tie_lo tieoff u_tie L c0 SI c1 SI c2 SI c3 SI c4 SI c5 SI t0 SI t1 SI t2 SI t3 SI tf0 SI tf1 SI s1 SI s2 SI dbg SI keep SI r0 SI @ scan_out[0] @ scan_out[1]");
        CHECK(!has(planText(held), "connect u_icg SE"));
    }

    // a tie cell that holds only the scan-out ports goes once both ports are connected
    {
        CHECK(!has(planText(base()), "remove u_tie"));
        std::string text = edit(base(), "net tie_lo", "net tie_lo tieoff u_tie L u_icg SE c0 SI c1 SI c2 SI c3 SI c4 SI c5 SI t0 SI t1 SI t2 SI t3 SI tf0 SI tf1 SI s1 SI s2 SI dbg SI keep SI r0 SI");
        text = edit(text, "port scan_out[0]", "port scan_out[0] output 21000 0 out_lo");
        text = edit(text, "port scan_out[1]", "port scan_out[1] output 41000 0 out_lo");
        text = edit(text, "", "inst u_tie_out TIELOx1_ASAP7_75t_R 31000 2700 N placed");
        text = edit(text, "", "net out_lo tieoff u_tie_out L @ scan_out[0] @ scan_out[1]");
        std::string plan = planText(text);
        CHECK(has(plan, "\nremove u_tie_out\n"));
        CHECK(!has(plan, "remove u_tie\n"));
        CHECK(has(plan, "connect @ scan_out[0] "));
    }

    // SE held low leaves a flop shift_uncontrolled
    {
        std::string text = edit(base(), "net scan_en", "net scan_en scan @ scan_en c0 SE c1 SE c2 SE c3 SE c4 SE c5 SE t0 SE t1 SE t2 SE t3 SE tf0 SE tf1 SE s1 SE s2 SE dbg SE keep SE");
        text = edit(text, "net tie_lo", "net tie_lo tieoff u_tie L u_icg SE c0 SI c1 SI c2 SI c3 SI c4 SI c5 SI t0 SI t1 SI t2 SI t3 SI tf0 SI tf1 SI s1 SI s2 SI dbg SI keep SI r0 SI r0 SE @ scan_out[0] @ scan_out[1]");
        std::string detail;
        CHECK(reasonOf(text, "r0", &detail) == Reason::ShiftUncontrolled);
        CHECK_EQ(detail, std::string("SE is 0 in shift"));
    }

    // synchronizers: an input register with an input delay is not one, an asynchronous
    // input is; a third stage is caught and a fourth is not
    {
        CHECK(reasonOf(base(), "r0") == Reason::Chainable);
        std::string text = edit(base(), "async_input", "async_input rst_n din");
        std::string detail;
        CHECK(reasonOf(text, "r0", &detail) == Reason::Synchronizer);
        CHECK_EQ(detail, std::string("first stage from port din"));

        std::string deep = base();
        deep = edit(deep, "net s2_q", "net s2_q signal s2 QN c4 D");
        deep = edit(deep, "net c3_q", "net c3_q signal c3 QN");
        deep = edit(deep, "net c4_q", "net c4_q signal c4 QN c5 D");
        deep = edit(deep, "net c5_q", "net c5_q signal c5 QN c0 D");
        CHECK(reasonOf(deep, "c4", &detail) == Reason::Synchronizer);
        CHECK_EQ(detail, std::string("stage 3 after s2"));
        CHECK(reasonOf(deep, "c5") == Reason::Chainable);
        // a stage whose output also feeds other logic ends the synchronizer
        std::string fork = edit(deep, "net s2_q", "net s2_q signal s2 QN c4 D dbg D");
        CHECK(reasonOf(fork, "c4") == Reason::Chainable);
    }

    // a reset synchronizer made of flops with a clear is a synchronizer, not no_scan_cell
    {
        std::string text = base();
        text = edit(text, "net din", "net din signal @ din r0 D");
        text = edit(text, "", "inst u_tiehi TIEHIx1_ASAP7_75t_R 2000 2700 N placed");
        text = edit(text, "", "net one tieoff u_tiehi H a0 D");
        std::string detail;
        CHECK(reasonOf(text, "a0", &detail) == Reason::Synchronizer);
        CHECK_EQ(detail, std::string("first stage from port rst_n"));
    }

    // errors, in the order the planner checks them
    CHECK(has(errorOf(edit(base(), "", "instance x y")), "bad snapshot or plan: line"));
    CHECK(has(errorOf(edit(base(), "spec scan_in", "spec scan_in scan_in[0] scan_in[7]")), "unknown port:"));
    CHECK(has(errorOf(edit(base(), "spec scan_out", "spec scan_out scan_out[0]")), "port count:"));
    {
        std::string text = edit(base(), "spec chains", "spec chains 14");
        text = edit(text, "spec scan_in", "spec scan_in scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]");
        text = edit(text, "spec scan_out", "spec scan_out scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]");
        for (int i = 2; i < 14; ++i) {
            text = edit(text, "", "port scan_in[" + std::to_string(i) + "] input " + std::to_string(1000 * i) + " 0 -");
            text = edit(text, "", "port scan_out[" + std::to_string(i) + "] output " + std::to_string(1000 * i + 500) + " 0 -");
        }
        CHECK(has(errorOf(text), "chain count above scan flops: 14 chains, 13 chainable flops"));
    }
    {
        std::string text = edit(base(), "spec mix_all", "spec mix 0 clk_core/rise");
        CHECK(has(errorOf(text), "class without a chain: 3 mixing groups hold flops, 2 chains"));
    }
    CHECK(has(errorOf(edit(base(), "inst r0", "inst r0 SDFHx1_ASAP7_75t_R 3000 20250 N unplaced")), "unplaced design: instance r0"));
    CHECK(has(errorOf(edit(base(), "spec mix_all", "spec mix 0 clk_nope/rise")), "unknown port:"));
    CHECK(has(errorOf(edit(base(), "inst r0", "inst r0 SDFHx1_ASAP7_75t_R 3000 20250 N placed 12")), "unknown inst flag"));
    CHECK(has(errorOf(edit(base(), "drive c3", "drive c3 QN 2.0 46.08 fifty 320")), "is not a number"));
    CHECK(has(errorOf(edit(base(), "alnasl-snapshot", "alnasl-snapshot 2")), "version 2"));
    return check::finish("planner_internal_planner");
}
