#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <set>
#include <unordered_map>
#include <unordered_set>
#include <string>
#include <vector>

#include "classify.h"
#include "layout.h"
#include "order.h"
#include "plan.h"
#include "snapshot.h"

namespace alnasl {
namespace detail {

constexpr double kOverLimitPenalty = 1000;  // um added to a hop beyond its limit
constexpr double kProtectedExtraUm = 5;     // hop allowed beyond a protected driver's nearest neighbour
constexpr double kExchangeGain = 0.1;       // um
constexpr double kMoveGain = 0.01;          // um a pass-2 reorder move must save
constexpr double kHoldWeight = 1;           // um of cost per ps short of the hold target, without delay cells
constexpr double kAreaWeight = 40;          // um of cost per um2 of delay cells that a hop takes
constexpr double kHoldSlope = 0.1;          // um of cost per ps short, on top of the cells
constexpr int kMaxDelayCells = 8;
constexpr double kNewPieceOverLimit = 1000;  // um added to a chain whose new piece would pass the hop limit

inline std::uint64_t hopKey(int from, int to) {
    return (static_cast<std::uint64_t>(static_cast<std::uint32_t>(from)) << 32) | static_cast<std::uint32_t>(to);
}

enum class PreviousState { Survivor, Gone, Class };

struct PreviousFlop {
    std::string name;
    int inst = -1;   // the flop of that name, -1 when the design has none
    int chain = -1;  // spec index of its previous chain
    PreviousState state = PreviousState::Gone;
    std::string gone;  // not_found or the off-chain code
};

// Reason of a hop broken by a pass-2 move
enum class BreakReason { Wire, Hold };

// The previous chains of a netlist drop and what the passes do to them
struct Drop {
    bool active = false;
    double changeCost = 0;
    double moveCost = 0;
    std::vector<PreviousFlop> flops;
    std::vector<std::vector<int>> chains;  // by spec chain: its previous flops in shift order
    std::vector<int> chainGroup;           // by spec chain, -1 while it holds no matched chainable flop
    std::vector<int> groupOfClass;
    std::vector<int> classOf;              // by instance: class of a chainable flop, or -1
    std::vector<long> bound;               // by group
    std::vector<int> previousOf;           // by instance: its previous flop, or -1
    std::vector<int> previousNext;         // by instance: the next matched flop on its previous chain, or -1
    std::vector<int> creditNext;           // by instance: the load of its previous hop that earns the change credit
    std::set<std::uint64_t> classBreaks;   // previous hops that the class order pulls apart
    std::map<std::uint64_t, std::string> exempt;  // previous hops without the credit: limit or slack
    std::vector<PlanMoved> balance;     // pass 1 moves, balance or wire
    std::map<int, std::string> movedFor;  // by instance: reason of its pass-1 move
    long balanceMinimum = 0;

    // pass 2
    std::vector<int> builtChain;  // by instance: chain as built, or -1
    std::vector<int> builtNext;   // by instance: next flop on the chain as built, or -1
    std::unordered_set<std::uint64_t> keptBefore;
    // neighbours in the chains as built, latches included, by the previous hop kept across them
    std::unordered_map<std::uint64_t, std::uint64_t> keptStep;
    std::map<std::uint64_t, BreakReason> breaks;
    std::map<int, BreakReason> swaps;  // instance moved between chains by pass 2
    bool journaling = false;
    std::vector<std::pair<std::uint64_t, int>> journal;  // breaks as they were before a kick, -1 for none
};

// One element of a chain as built, or a new lockup latch.
struct Link {
    int inst = -1;
    std::string name;
    int master = -1;
    std::string inPin;
    std::string outPin;
    int bits = 1;
    int cls = -1;
    int piece = -1;
    Point at;
    bool newCell = false;
    long x = 0;
    long y = 0;
    int clockNet = -1;
    int launcher = -1;
};

struct HopCell {
    std::string role;  // buffer, hold or port
    int master = -1;
    long x = 0;
    long y = 0;
    int inst = -1;  // a port buffer of the chains as built, kept where it is
};

struct HopPlan {
    std::vector<HopCell> cells;
    bool keep = false;  // pass 2: the hop and its cells stay as they are
    bool hasSlack = false;
    double slack = 0;
    bool hasPort = false;  // port buffer, first on a scan-in hop and last on a scan-out hop
    HopCell port;
};

struct WorkChain {
    int index = 0;
    int rank = 0;   // port order
    int strip = 0;  // place in the fresh cut, across groups
    int scanIn = -1;
    int scanOut = -1;
    std::vector<int> pieceClass;
    std::vector<std::vector<int>> pieceFlops;
    std::vector<Link> links;
    std::vector<HopPlan> hops;  // links.size() + 1

    // pass 2: elements in chain order, and the cells now on each hop by capturing element
    std::vector<int> order;
    std::vector<bool> fixed;
    std::map<int, std::pair<int, std::vector<int>>> oldHops;  // capture (-1: scan-out port) -> driver, cells
    int portIn = -1;   // port buffers as built, not listed in oldHops
    int portOut = -1;
};

// A chain's pieces as a path between its ports, nodes 0 and 1 being the scan-in and scan-out ports
struct ChainPath {
    std::vector<Point> points;
    std::vector<int> instOf;
    Path path;
    std::vector<std::vector<int>> pieceNodes;
};

// Pass 2 figures of one chained element.
struct ElementTiming {
    double launch = 0;
    double capture = 0;
    double arrivalFast = 0;
    double arrivalSlow = 0;
    double arrivalLate = kMissing;  // fast corner
    std::vector<int> clockPath;     // clock nets from the port down
    double clockToOutputFast = 0;
    double clockToOutputSlow = 0;
    double holdFast = 0;
    bool hasSetup = false;
    double setupSlow = 0;
    Measured measured;  // at the scan input, as built
    double inCap = 0;
    double limit = 1e30;
    std::string inPin;
    std::string outPin;
};

// Pass 2 figures of a scan port that the shift view times against its port delays
struct PortModel {
    double offset = 0;  // the edge that the delay names, in the shift period
    double fast = 0;    // scan-in: data arrival after the edge; scan-out: hold requirement
    double slow = 0;    // scan-in: data arrival after the edge; scan-out: setup requirement
};

class Planner {
public:
    explicit Planner(const Snapshot& s) : snap(s), cases(s), classifier(s, cases) {}

    Plan run();

private:
    const Snapshot& snap;
    CaseAnalysis cases;
    Classifier classifier;
    Plan plan;

    std::vector<int> scanInPorts;
    std::vector<int> scanOutPorts;
    int scanEnablePort = -1;
    std::vector<int> chainable;
    std::vector<std::vector<int>> groups;  // class ids
    PortEdge edge;
    std::unique_ptr<Router> router;
    Wire wire;
    std::vector<WorkChain> chains;         // by chain index
    std::set<int> protectedDrivers;
    std::vector<char> protectedFlag;
    std::vector<Point> centres;
    bool isProtected(int inst) const { return inst >= 0 && protectedFlag[inst]; }
    std::map<std::pair<int, long>, double> limitCache;
    std::set<std::string> usedInsts;
    std::set<std::string> usedNets;
    int bufferMaster = -1;

    // checks
    void checkPorts();
    void checkCounts();
    void buildGroups();
    void checkPlaced();

    // shared
    Point at(int inst) const;
    Point portAt(int port) const;
    const Element& element(int inst) const { return classifier.elements.at(inst); }
    std::string className(int cls) const { return cls < 0 ? std::string("-") : classifier.classNames[cls]; }
    DriverModel model(int inst, int outPin) const;
    double limit(int inst, double pinCap);
    double pinCap(int inst, const std::string& pin) const;
    int resolveMaster(const std::string& name, int like, SeqKind kind, const std::string& what) const;
    int singlePin(int cell, Direction direction) const;
    Link flopLink(int inst, int cls, int piece) const;
    double hopLength(const Point& a, const Point& b) { return router->length(a, b); }
    void setupGeometry();
    void findProtected();

    // pass 1
    bool allocateChains(bool pairsByCost);
    void cutGroup(int g, const std::vector<int>& ranked, std::vector<WorkChain>& target);
    bool assignPortPairs(const std::vector<int>& ranked, int firstStrip);
    double freshCost();
    void orderChains();
    double orderChain(WorkChain& chain, bool construct);
    ChainPath chainPath(const WorkChain& chain) const;
    static void takeOrder(WorkChain& chain, const ChainPath& order);
    double flopLimit(int inst);
    double cost1(const WorkChain& chain, int a, int b);
    void exchangePieces();
    void addLockups();
    void planBuffers();
    void bufferHop(WorkChain& chain, size_t k);
    int firstDelayCell(int like);
    HopCell portBuffer(int port, int like);
    void addPortBuffers();
    double hopCellDelay(const HopPlan& hop, bool slow) const;

    // output
    std::string freshName(const std::string& instPrefix, const std::string& netPrefix, int chain, int& k);
    std::string freshNet(const std::string& prefix);
    std::string freshPortName(const std::string& side, int chain);
    void stitch(WorkChain& chain);
    std::vector<std::pair<int, Point>> enableTree(const std::set<int>& chained);
    void fixGates();
    void removeLeftTies();
    void addOffs();
    void addStats();

    // netlist drop
    Drop drop;
    void readPrevious();
    void groupPreviousChains(bool check);
    void dropChains();
    double buildDropChains(bool moves);
    void keptPieces(WorkChain& chain, const std::vector<int>& flops) const;
    void balanceSurvivors(std::vector<std::vector<int>>& members, std::vector<std::vector<int>>& movedIn,
                          std::vector<int>& chainOf);
    void assignAdded(std::vector<std::vector<int>>& members, std::vector<std::vector<int>>& movedIn,
                     std::vector<std::vector<int>>& addedTo, std::vector<int>& chainOf);
    int flopForEmptyChain(int c, const std::vector<int>& left, const std::vector<int>& donors);
    void reassignFlops(std::vector<std::vector<int>>& members, std::vector<std::vector<int>>& movedIn,
                       std::vector<std::vector<int>>& addedTo, std::vector<int>& chainOf);
    double newPieceCost(const WorkChain& chain, int inst);
    void sketchChain(WorkChain& chain);
    void insertIntoChain(WorkChain& chain, int inst);
    std::pair<size_t, size_t> newPieceRange(const WorkChain& chain, int cls) const;
    int pieceEnd(const WorkChain& chain, size_t p, bool after) const;
    void creditChain(const WorkChain& chain);
    void readBuiltChains();
    using Pairs = std::vector<std::pair<int, int>>;
    BreakReason moveReason(const Pairs& oldPairs);
    void noteBreak(std::uint64_t key, BreakReason reason);
    void noteMove(const Pairs& oldPairs, const Pairs& newPairs);
    void noteSwap(int a, int b, const Pairs& oldPairs);
    void undoJournal();
    std::string insertedBetween(int from, int to, const std::vector<int>& chainOf, const std::vector<int>& position,
                                const std::vector<std::vector<int>>& flops);
    std::string secondReason(std::uint64_t key) const;
    void addChanges();

    // pass 2
    void readChains();
    void insertNewFlops();
    void reorderChains();
    void planHoldCells();
    std::unordered_map<int, ElementTiming> timing;
    std::vector<long> stamp;
    std::vector<double> oldLength;
    long moveStamp = 0;
    std::unordered_map<std::uint64_t, std::pair<double, double>> pairCosts;

    // Hops inside one piece as read, which the reorder asks for most, are kept in a table per
    // piece (a length below zero marks a hop not yet costed), the other hops in pairCosts.
    struct PairTable {
        size_t size = 0;
        std::vector<std::pair<double, double>> entries;
    };
    std::vector<PairTable> pairTables;
    std::vector<int> tableOf;  // by instance, -1 when in no table
    std::vector<int> slotOf;   // by instance, its row and column in its table
    void buildPairTables();

    // by instance, read from timing once for the reorder
    std::vector<double> hopLimits;
    std::vector<int> leaves;

    // Position of each flop of the piece being improved, by instance, -1 for any other
    std::vector<int> piecePos;
    void enterPiece(const std::vector<int>& order, int begin, int end);
    void leavePiece(const std::vector<int>& order, int begin, int end);
    std::vector<double> kickLengths;  // by instance

    // moves tried, kept between tries to spare their allocation
    Pairs flopOld, flopNew, segmentOld, segmentNew;
    std::vector<int> segmentFlops;
    std::vector<int> delayCells;  // by fast delay
    Point pointOf(const WorkChain& chain, int inst) const;
    double hop2Length(const WorkChain& chain, int from, int to);
    double hop2Slack(int from, int to, double length, double cellDelay) const;
    double captureArrival(const ElementTiming& launch, const ElementTiming& capture) const;
    std::map<int, PortModel> portModels;  // by port
    void readPortTiming();
    const PortModel* portModel(const WorkChain& chain, int from, int to) const;
    double portLoadCap(const WorkChain& chain) const;
    double portBufferDelay(const WorkChain& chain, int from, bool slow) const;
    double portHopSlack(const WorkChain& chain, int from, int to, double length, double cellDelay) const;
    double portHopSetup(const WorkChain& chain, int from, int to, double length, double cellDelaySlow) const;
    void readLateArrival(int inst, ElementTiming& t);
    double hop2Setup(int from, int to, double length, double cellDelaySlow) const;
    double hop2Cost(const WorkChain& chain, int from, int to);
    double hop2CostOf(const WorkChain& chain, int from, int to, double length);
    double tryMove(WorkChain& a, const Pairs& oldA, const Pairs& newA, WorkChain* b, const Pairs& oldB,
                   const Pairs& newB, double floor = kMoveGain);
    bool costsNonNegative = false;
    int placeHoldCells(WorkChain& chain, size_t k, double deficit, double setupError, double portSetup);
    void placeCellsBeside(WorkChain& chain, size_t k, const std::vector<int>& chosen, const Link& anchor, bool nearDriver);
    std::vector<std::pair<int, int>> pieceRanges(const WorkChain& chain) const;
    int leafOf(int inst) const;
    std::pair<double, double> pairCost(const WorkChain& chain, int from, int to);
    bool growthRefused(int from, double length, double old) const;
    bool improveFlop(WorkChain& chain, int begin, int end, int inst, const std::vector<int>& candidates,
                     std::vector<int>& pos);
    void kickPieces(std::unordered_map<int, std::vector<int>>& near);
    bool moveSegment(WorkChain& chain, int begin, int end, int start, int length, int after, bool reversed,
                     std::vector<int>& pos);
    bool moveLeafRun(WorkChain& chain, int begin, int end, int at, int anchor, std::vector<int>& pos);
    bool swapLeafRuns(WorkChain& chain, int begin, int end, int k);
    void resolveDelayCells();
    double holdCellArea(double deficit);
    const std::vector<int>& holdCells(double deficit);
    std::vector<std::vector<int>> holdCombos;          // by area, then count, then delay
    std::unordered_map<long, size_t> holdChoice;       // deficit in 0.1 ps -> combo
    void buildLinks2(WorkChain& chain);
};

}  // namespace detail

}  // namespace alnasl
