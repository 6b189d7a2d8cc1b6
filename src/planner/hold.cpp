#include "hold.h"

#include <cmath>

namespace alnasl {

EdgeTimes flopEdges(bool fall, double period) {
    double t = fall ? period / 2 : 0;
    return {t, t};
}

EdgeTimes latchEdges(bool opensOnFall, double period) {
    return opensOnFall ? EdgeTimes{period / 2, 0} : EdgeTimes{0, period / 2};
}

double holdCaptureTime(double launch, double capture, double period) {
    double k = std::floor((launch - capture) / period + 1e-9);
    return capture + k * period;
}

double holdSlack(const HoldInputs& in) {
    double captureAt = holdCaptureTime(in.launcher.launch, in.capturer.capture, in.period);
    return (in.launcher.launch + in.launchArrival + in.clockToOutput + in.hopDelay) -
           (captureAt + in.captureArrival + in.holdTime);
}

}  // namespace alnasl
