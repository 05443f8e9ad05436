# smaller outline
set frozen_die {30.0 20.0}
set utilization 0.65
set feed_points_least 4
