#pragma once

#include <cmath>
#include <limits>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "logic.h"

namespace alnasl {

constexpr double kMissing = std::numeric_limits<double>::quiet_NaN();
inline bool present(double value) { return !std::isnan(value); }

enum class Direction { Input, Output, Inout, Internal };
enum class SeqKind { None, Flop, Latch, ClockGate };

struct LibPin {
    std::string name;
    Direction direction = Direction::Input;
    bool clock = false;
    std::string function;
    Expr expr;
    std::vector<int> exprPins;  // master pin of each variable of expr, -1 when none
    double cap = kMissing;
    double maxCap = kMissing;
    double maxSlew = kMissing;
    double maxFanout = kMissing;
};

struct SeqInfo {
    SeqKind kind = SeqKind::None;
    std::map<std::string, std::string> fields;
    std::string field(const std::string& key) const {
        auto it = fields.find(key);
        return it == fields.end() ? std::string() : it->second;
    }
};

// What the planner derives from a flop's or latch's functions.
struct SeqPins {
    int clock = -1;         // clocked_on or enable pin
    bool clockNegated = false;
    int data = -1;          // D
    int scanIn = -1;        // SI
    int scanEnable = -1;    // SE
    bool scanInInverted = false;
    int output = -1;        // QN or Q
    bool hasAsync = false;
    std::vector<int> asyncPins;
    bool scan = false;
    // clock gate
    int gateClock = -1;
    int gateEnable = -1;
    int gateTest = -1;
    int gateOut = -1;
};

struct LibCell {
    std::string name;
    double area = 0;
    long width = 0;
    long height = 0;
    std::string lefClass;
    std::vector<LibPin> pins;
    std::unordered_map<std::string, int> pinIndex;
    SeqInfo seq;
    SeqPins seqPins;
    bool hasDelay = false;
    double delaySlow = 0;
    double delayFast = 0;
    double delayCap = 0;
    int line = 0;

    int pin(const std::string& n) const {
        auto it = pinIndex.find(n);
        return it == pinIndex.end() ? -1 : it->second;
    }
    bool isBlock() const { return lefClass == "block"; }
};

enum class PlaceStatus { Placed, Fixed, Unplaced };

struct Instance {
    std::string name;
    int master = -1;
    long x = 0;
    long y = 0;
    std::string orient;
    PlaceStatus status = PlaceStatus::Placed;
    bool dontTouch = false;
    bool hasHalo = false;
    long halo[4] = {0, 0, 0, 0};
    std::vector<int> pinNet;  // per master pin, -1 when unconnected
};

// inst < 0 names a top port, with pin the port index
struct PinRef {
    int inst = -1;
    int pin = -1;
    bool operator==(const PinRef& o) const { return inst == o.inst && pin == o.pin; }
    bool operator!=(const PinRef& o) const { return !(*this == o); }
};

struct Net {
    std::string name;
    std::string type;
    bool hasDriver = false;
    PinRef driver;
    std::vector<PinRef> loads;
};

struct Port {
    std::string name;
    Direction direction = Direction::Input;
    long x = 0;
    long y = 0;
    int net = -1;
};

struct Clock {
    std::string name;
    double period = 0;
    std::vector<int> sources;  // ports
};

struct Drive {
    double load = 0;
    double maxCap = 0;
    double slew = 0;
    double maxSlew = 0;
};

struct Arrival {
    double fast = 0;
    double slow = 0;
};

// Early and late arrival of the port clock's rising edge at a clock net's driver, fast corner
struct ClockSpread {
    double early = 0;
    double late = 0;
};

// Slacks that the applier measured at a scan input, kMissing where none was given
struct Measured {
    double hold = kMissing;   // fast
    double setup = kMissing;  // slow
};

// A scan port as the shift view times it against the port delays of the SDC. Times are after
// the port clock's edge that the delay names.
struct PortTiming {
    bool fall = false;
    double fast = 0;  // scan-in: data arrival at the pin; scan-out: earliest arrival that hold allows
    double slow = 0;  // scan-in: data arrival at the pin; scan-out: latest arrival that setup allows
};

struct ChainElem {
    int inst = -1;
    std::string inPin;
    std::string outPin;
    int bits = 1;
};

struct BuiltChain {
    int index = -1;
    int scanIn = -1;
    int scanOut = -1;
    std::vector<ChainElem> elems;
};

// derived from the link controller's revisions A and B (planner specification, Change cost)
constexpr double kDefaultChangeCostUm = 0.6;
// a survivor left off its strip by less than this stays on its chain
constexpr double kDefaultMoveCostUm = 3;

// A chain of the previous revision, flops only, in shift order. The names are kept as given,
// since a gone flop names no instance and a foreign SCANDEF may name no port.
struct PreviousChain {
    int index = -1;
    std::string scanIn;
    std::string scanOut;
    std::vector<std::string> flops;
    int line = 0;
};

struct Options {
    double channelMinUm = 10;
    double channelPenaltyUm = 30;
    double routeMargin = 1.2;
    double slackMarginPs = 20;
    double holdTargetPs = 20;
    std::string lockupRise = "DLLx1";
    std::string lockupFall = "DHLx1";
    std::vector<std::string> delayCells = {"BUFx2", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"};
    double changeCostUm = kDefaultChangeCostUm;
    double moveCostUm = kDefaultMoveCostUm;
};

struct Spec {
    int chains = -1;
    std::vector<std::string> scanIn;
    std::vector<std::string> scanOut;
    std::string scanEnable;
    std::string testMode;
    std::vector<std::pair<std::string, int>> cases;
    double shiftPeriod = kMissing;
    std::vector<std::pair<std::string, std::vector<std::string>>> mixes;
    bool mixAll = false;
    std::vector<std::pair<std::string, std::string>> excludes;
    std::vector<std::pair<std::string, std::string>> dontTouch;
    std::vector<std::string> synchronizers;
    Options options;
    int specLine = 0;
};

struct Rect {
    double x0 = 0, y0 = 0, x1 = 0, y1 = 0;
};

struct Snapshot {
    std::string design;
    std::string stage;
    double dbu = 0;
    Rect die;
    Rect core;
    long rowHeight = 0;
    long siteWidth = 0;
    double wireRes = 0;  // ohm per um
    double wireCap = 0;  // fF per um

    std::vector<LibCell> cells;
    std::unordered_map<std::string, int> cellIndex;
    std::vector<Instance> insts;
    std::unordered_map<std::string, int> instIndex;
    std::vector<Net> nets;
    std::unordered_map<std::string, int> netIndex;
    std::vector<Port> ports;
    std::unordered_map<std::string, int> portIndex;

    std::vector<Clock> clocks;
    std::vector<std::pair<std::string, std::string>> asyncClocks;
    std::vector<int> asyncInputs;
    Spec spec;

    std::map<std::pair<int, int>, double> slack;   // (inst, pin)
    std::map<std::pair<int, int>, Drive> drive;
    std::map<int, Arrival> arrival;                 // inst
    std::map<int, double> arrivalLate;              // inst, late arrival at the fast corner
    std::map<int, ClockSpread> clockNets;           // net
    std::map<int, Arrival> clk2q;
    std::map<std::pair<int, int>, double> hold;
    std::map<std::pair<int, int>, double> setup;
    std::map<std::pair<int, int>, Measured> measured;
    std::map<int, Measured> measuredPort;  // at a scan-out port, by port
    std::map<int, PortTiming> portArrival;   // scan-in ports
    std::map<int, PortTiming> portRequired;  // scan-out ports

    std::vector<BuiltChain> chains;
    std::vector<PreviousChain> previous;  // by index

    int findCell(const std::string& n) const {
        auto it = cellIndex.find(n);
        return it == cellIndex.end() ? -1 : it->second;
    }
    int findInst(const std::string& n) const {
        auto it = instIndex.find(n);
        return it == instIndex.end() ? -1 : it->second;
    }
    int findNet(const std::string& n) const {
        auto it = netIndex.find(n);
        return it == netIndex.end() ? -1 : it->second;
    }
    int findPort(const std::string& n) const {
        auto it = portIndex.find(n);
        return it == portIndex.end() ? -1 : it->second;
    }

    const LibCell& master(int inst) const { return cells[insts[inst].master]; }
    double um(double dbuValue) const { return dbuValue / dbu; }

    // centre of an instance in dbu, with its orientation
    void footprint(int inst, double& width, double& height) const;
    void centre(int inst, double& x, double& y) const;
    void pinPoint(const PinRef& ref, double& x, double& y) const;
};

Snapshot readSnapshot(const std::string& path);
Snapshot parseSnapshot(const std::string& text);

std::vector<std::string> splitFields(const std::string& line, int lineNumber);
bool globMatch(const std::string& pattern, const std::string& text);

}  // namespace alnasl
