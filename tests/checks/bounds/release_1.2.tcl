# CLOCK TREE AT SS
set insertion_limit(SS) 340.0
set skew_limit(SS) 60.0

# LANE TABLE
set lane_margin 35.0
