set target_utilization 0.55
