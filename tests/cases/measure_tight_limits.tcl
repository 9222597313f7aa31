# limits that no database of this design meets
set limit(start_utilization_min) 40.0
set limit(start_utilization_max) 44.0
set limit(slvt_max) 5.0
set limit(slvt_target) 4.0
set limit(rclk_period) 300.0
