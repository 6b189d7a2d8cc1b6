#pragma once

#include <cstdint>
#include <unordered_map>
#include <vector>

#include "snapshot.h"

namespace alnasl {

struct Point {
    double x = 0;  // um
    double y = 0;
};

inline double manhattan(const Point& a, const Point& b) {
    return (a.x > b.x ? a.x - b.x : b.x - a.x) + (a.y > b.y ? a.y - b.y : b.y - a.y);
}

// The die edge that holds the scan ports, and the axis along it.
struct PortEdge {
    char side = 'S';  // S, W, N or E
    bool alongX() const { return side == 'S' || side == 'N'; }
    double axis(const Point& p) const { return alongX() ? p.x : p.y; }
    double across(const Point& p) const { return alongX() ? p.y : p.x; }
};

PortEdge findPortEdge(const Snapshot& snap, const std::vector<int>& ports);

// Route length estimates on a coarse grid with macros and their halos as obstacles.
class Router {
public:
    Router(const Snapshot& snap, double channelMinUm, double channelPenaltyUm);

    double length(const Point& a, const Point& b);
    double pitch() const { return pitch_; }
    bool blockedAt(const Point& p) const;
    bool channelAt(const Point& p) const;

private:
    double x0_ = 0, y0_ = 0, pitch_ = 1;
    int nx_ = 1, ny_ = 1;
    std::vector<uint8_t> blocked_;
    std::vector<uint8_t> channel_;
    std::vector<int> prefix_;  // (nx+1) x (ny+1) counts of blocked or channel cells
    std::vector<int> rowPrefix_;     // ny x (nx+1)
    std::vector<int> columnPrefix_;  // nx x (ny+1)
    std::unordered_map<int, std::vector<uint16_t>> maps_;
    std::unordered_map<uint64_t, uint16_t> pairs_;
    int penaltySteps_ = 0;

    int cellX(double x) const;
    int cellY(double y) const;
    int hard(int x0, int y0, int x1, int y1) const;
    bool clearRow(int y, int x0, int x1) const;
    bool clearColumn(int x, int y0, int y1) const;
    const std::vector<uint16_t>& distances(int source);
};

// Slow-corner electrical model of a driver, for hop limits.
struct DriverModel {
    double load = 0;      // fF already on the net
    double maxCap = 1e30;
    double slew = 0;      // ps at that load
    double maxSlew = 320;
    double slope = 13.8;  // ps per fF
};

constexpr double kSlewIntercept = 1.3;   // fF, fit to the ASAP7 x1 outputs
constexpr double kDefaultSlope = 13.8;   // ps per fF, ASAP7 x1 output at the slow corner
constexpr double kDefaultMaxSlew = 320;  // ps

struct Wire {
    double res = 0;  // ohm per um
    double cap = 0;  // fF per um
    double margin = 1.2;
};

DriverModel driverModel(double load, double maxCap, double slew, double maxSlew);
double hopSlew(const DriverModel& driver, const Wire& wire, double length, double pinCap);
bool hopFits(const DriverModel& driver, const Wire& wire, double length, double pinCap);
double hopLimit(const DriverModel& driver, const Wire& wire, double pinCap);
double wireDelay(const Wire& wire, double length, double pinCap);  // ps, Elmore

}  // namespace alnasl
