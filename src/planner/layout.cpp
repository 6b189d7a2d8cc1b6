#include "layout.h"

#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <queue>

namespace alnasl {

PortEdge findPortEdge(const Snapshot& snap, const std::vector<int>& ports) {
    int votes[4] = {0, 0, 0, 0};
    const char sides[4] = {'S', 'W', 'N', 'E'};
    for (int port : ports) {
        double x = double(snap.ports[port].x), y = double(snap.ports[port].y);
        double d[4] = {y - snap.die.y0, x - snap.die.x0, snap.die.y1 - y, snap.die.x1 - x};
        int best = 0;
        for (int k = 1; k < 4; ++k)
            if (d[k] < d[best]) best = k;
        ++votes[best];
    }
    int best = 0;
    for (int k = 1; k < 4; ++k)
        if (votes[k] > votes[best]) best = k;
    return PortEdge{sides[best]};
}

// router

Router::Router(const Snapshot& snap, double channelMinUm, double channelPenaltyUm) {
    double width = snap.um(snap.core.x1 - snap.core.x0);
    double height = snap.um(snap.core.y1 - snap.core.y0);
    pitch_ = std::max(1.0, std::max(width, height) / 128.0);
    x0_ = snap.um(snap.core.x0);
    y0_ = snap.um(snap.core.y0);
    nx_ = std::max(1, int(std::ceil(width / pitch_)));
    penaltySteps_ = std::max(0, int(std::lround(channelPenaltyUm / pitch_)));
    ny_ = std::max(1, int(std::ceil(height / pitch_)));
    blocked_.assign(size_t(nx_) * ny_, 0);
    channel_.assign(size_t(nx_) * ny_, 0);

    // obstacles
    for (size_t i = 0; i < snap.insts.size(); ++i) {
        const Instance& inst = snap.insts[i];
        if (!snap.cells[inst.master].isBlock()) continue;
        double w, h;
        snap.footprint(static_cast<int>(i), w, h);
        double bx0 = snap.um(double(inst.x) - inst.halo[0]);
        double by0 = snap.um(double(inst.y) - inst.halo[1]);
        double bx1 = snap.um(double(inst.x) + w + inst.halo[2]);
        double by1 = snap.um(double(inst.y) + h + inst.halo[3]);
        // a cell is blocked when its centre lies inside
        int cx0 = std::max(0, int(std::ceil((bx0 - x0_) / pitch_ - 0.5)));
        int cy0 = std::max(0, int(std::ceil((by0 - y0_) / pitch_ - 0.5)));
        int cx1 = std::min(nx_ - 1, int(std::floor((bx1 - x0_) / pitch_ - 0.5)));
        int cy1 = std::min(ny_ - 1, int(std::floor((by1 - y0_) / pitch_ - 0.5)));
        for (int y = cy0; y <= cy1; ++y)
            for (int x = cx0; x <= cx1; ++x) blocked_[size_t(y) * nx_ + x] = 1;
    }

    // narrow channels, along rows and columns
    auto mark = [&](bool rows) {
        int outer = rows ? ny_ : nx_;
        int inner = rows ? nx_ : ny_;
        for (int o = 0; o < outer; ++o) {
            int lastBlocked = -1;
            for (int i = 0; i < inner; ++i) {
                size_t cell = rows ? size_t(o) * nx_ + i : size_t(i) * nx_ + o;
                if (!blocked_[cell]) continue;
                int gap = i - lastBlocked - 1;
                if (lastBlocked >= 0 && gap > 0 && double(gap) * pitch_ < channelMinUm) {
                    for (int k = lastBlocked + 1; k < i; ++k) {
                        size_t c = rows ? size_t(o) * nx_ + k : size_t(k) * nx_ + o;
                        channel_[c] = 1;
                    }
                }
                lastBlocked = i;
            }
        }
    };
    mark(true);
    mark(false);

    prefix_.assign(size_t(nx_ + 1) * (ny_ + 1), 0);
    for (int y = 0; y < ny_; ++y)
        for (int x = 0; x < nx_; ++x) {
            size_t c = size_t(y) * nx_ + x;
            int v = (blocked_[c] || channel_[c]) ? 1 : 0;
            prefix_[size_t(y + 1) * (nx_ + 1) + x + 1] = v + prefix_[size_t(y) * (nx_ + 1) + x + 1] +
                                                         prefix_[size_t(y + 1) * (nx_ + 1) + x] -
                                                         prefix_[size_t(y) * (nx_ + 1) + x];
        }
    rowPrefix_.assign(size_t(ny_) * (nx_ + 1), 0);
    columnPrefix_.assign(size_t(nx_) * (ny_ + 1), 0);
    for (int y = 0; y < ny_; ++y)
        for (int x = 0; x < nx_; ++x) {
            size_t c = size_t(y) * nx_ + x;
            int v = (blocked_[c] || channel_[c]) ? 1 : 0;
            rowPrefix_[size_t(y) * (nx_ + 1) + x + 1] = rowPrefix_[size_t(y) * (nx_ + 1) + x] + v;
            columnPrefix_[size_t(x) * (ny_ + 1) + y + 1] = columnPrefix_[size_t(x) * (ny_ + 1) + y] + v;
        }
}

bool Router::clearRow(int y, int x0, int x1) const {
    if (x0 > x1) std::swap(x0, x1);
    const int* row = &rowPrefix_[size_t(y) * (nx_ + 1)];
    return row[x1 + 1] - row[x0] == 0;
}

bool Router::clearColumn(int x, int y0, int y1) const {
    if (y0 > y1) std::swap(y0, y1);
    const int* column = &columnPrefix_[size_t(x) * (ny_ + 1)];
    return column[y1 + 1] - column[y0] == 0;
}

int Router::cellX(double x) const { return std::min(nx_ - 1, std::max(0, int(std::floor((x - x0_) / pitch_)))); }
int Router::cellY(double y) const { return std::min(ny_ - 1, std::max(0, int(std::floor((y - y0_) / pitch_)))); }

bool Router::blockedAt(const Point& p) const { return blocked_[size_t(cellY(p.y)) * nx_ + cellX(p.x)] != 0; }
bool Router::channelAt(const Point& p) const { return channel_[size_t(cellY(p.y)) * nx_ + cellX(p.x)] != 0; }

int Router::hard(int ax, int ay, int bx, int by) const {
    int x0 = std::min(ax, bx), x1 = std::max(ax, bx) + 1;
    int y0 = std::min(ay, by), y1 = std::max(ay, by) + 1;
    auto at = [&](int x, int y) { return prefix_[size_t(y) * (nx_ + 1) + x]; };
    return at(x1, y1) - at(x0, y1) - at(x1, y0) + at(x0, y0);
}

// Shortest grid paths from one cell, in grid steps, by a bucket queue. Blocked cells can be
// entered but not left, so that a pin inside a halo still gets a distance.
const std::vector<uint16_t>& Router::distances(int source) {
    auto found = maps_.find(source);
    if (found != maps_.end()) return found->second;
    if (maps_.size() >= 4096) maps_.clear();
    const uint16_t unreached = std::numeric_limits<uint16_t>::max();
    std::vector<uint16_t> dist(size_t(nx_) * ny_, unreached);
    int span = penaltySteps_ + 2;
    std::vector<std::vector<int>> buckets(span);
    dist[source] = 0;
    buckets[0].push_back(source);
    long pending = 1;
    for (int current = 0; pending > 0 && current < unreached - span; ++current) {
        std::vector<int>& bucket = buckets[current % span];
        while (!bucket.empty()) {
            int cell = bucket.back();
            bucket.pop_back();
            --pending;
            if (dist[cell] != current) continue;
            if (blocked_[cell] && cell != source) continue;
            int x = cell % nx_, y = cell / nx_;
            const int dx[4] = {1, -1, 0, 0};
            const int dy[4] = {0, 0, 1, -1};
            for (int k = 0; k < 4; ++k) {
                int ux = x + dx[k], uy = y + dy[k];
                if (ux < 0 || uy < 0 || ux >= nx_ || uy >= ny_) continue;
                int next = uy * nx_ + ux;
                int step = 1 + ((channel_[next] && !channel_[cell]) ? penaltySteps_ : 0);
                int reach = current + step;
                if (reach < dist[next]) {
                    dist[next] = static_cast<uint16_t>(reach);
                    buckets[reach % span].push_back(next);
                    ++pending;
                }
            }
        }
    }
    return maps_[source] = std::move(dist);
}

double Router::length(const Point& a, const Point& b) {
    double direct = manhattan(a, b);
    int ax = cellX(a.x), ay = cellY(a.y), bx = cellX(b.x), by = cellY(b.y);
    if (hard(ax, ay, bx, by) == 0) return direct;
    // either L-shaped route still gives the Manhattan length
    if (clearRow(ay, ax, bx) && clearColumn(bx, ay, by)) return direct;
    if (clearColumn(ax, ay, by) && clearRow(by, ax, bx)) return direct;
    int from = ay * nx_ + ax, to = by * nx_ + bx;
    // the map from the lower cell number keeps the cost symmetric
    if (to < from) std::swap(from, to);
    uint64_t key = (uint64_t(uint32_t(from)) << 32) | uint32_t(to);
    auto known = pairs_.find(key);
    uint16_t steps;
    if (known != pairs_.end()) {
        steps = known->second;
    } else {
        if (pairs_.size() > 1000000) pairs_.clear();
        steps = distances(from)[to];
        pairs_[key] = steps;
    }
    if (steps == std::numeric_limits<uint16_t>::max()) return direct + 500.0;
    return std::max(direct, double(steps) * pitch_);
}

// electrical

DriverModel driverModel(double load, double maxCap, double slew, double maxSlew) {
    DriverModel m;
    m.load = load;
    m.maxCap = maxCap > 0 ? maxCap : 1e30;
    m.maxSlew = maxSlew > 0 ? maxSlew : kDefaultMaxSlew;
    m.slew = slew;
    m.slope = slew > 0 ? slew / (load + kSlewIntercept) : kDefaultSlope;
    return m;
}

double wireDelay(const Wire& wire, double length, double pinCap) {
    double routed = wire.margin * length;
    return (wire.res * wire.cap * routed * routed / 2 + wire.res * routed * pinCap) * 1e-3;
}

double hopSlew(const DriverModel& d, const Wire& wire, double length, double pinCap) {
    double routed = wire.margin * length;
    double cap = d.load + wire.cap * routed + pinCap;
    double atDriver = d.slope * (cap + kSlewIntercept);
    double onWire = std::log(9.0) * wireDelay(wire, length, pinCap);
    return std::sqrt(atDriver * atDriver + onWire * onWire);
}

bool hopFits(const DriverModel& d, const Wire& wire, double length, double pinCap) {
    double cap = d.load + wire.cap * wire.margin * length + pinCap;
    return cap <= d.maxCap && hopSlew(d, wire, length, pinCap) <= d.maxSlew;
}

double hopLimit(const DriverModel& d, const Wire& wire, double pinCap) {
    if (!hopFits(d, wire, 0, pinCap)) return 0;
    double low = 0, high = 1;
    while (hopFits(d, wire, high, pinCap) && high < 1e6) high *= 2;
    if (high >= 1e6) return high;
    for (int i = 0; i < 60; ++i) {
        double mid = (low + high) / 2;
        (hopFits(d, wire, mid, pinCap) ? low : high) = mid;
    }
    return low;
}

}  // namespace alnasl
