#pragma once

namespace alnasl {

// Launch or capture offsets within the shift period, in port-clock terms.
struct EdgeTimes {
    double launch = 0;
    double capture = 0;
};

EdgeTimes flopEdges(bool fall, double period);
EdgeTimes latchEdges(bool opensOnFall, double period);

// The latest capture time, at capture + k * period, that is not later than launch.
double holdCaptureTime(double launch, double capture, double period);

struct HoldInputs {
    EdgeTimes launcher;
    EdgeTimes capturer;
    double launchArrival = 0;  // fast
    double clockToOutput = 0;  // fast
    double hopDelay = 0;       // fast
    double captureArrival = 0; // fast
    double holdTime = 0;       // fast
    double period = 0;
};

double holdSlack(const HoldInputs& in);

}  // namespace alnasl
