set target_utilization 0.55
set frozen_core {}
