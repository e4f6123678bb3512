# CLOCK TREE AT SS
set insertion_limit(SS) 330.0
