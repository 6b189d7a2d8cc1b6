#pragma once

#include "plan.h"
#include "snapshot.h"

namespace alnasl {

// Makes every decision for one snapshot. Throws PlanError on bad input.
Plan makePlan(const Snapshot& snap);

}  // namespace alnasl
