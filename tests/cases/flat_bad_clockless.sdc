# Port loads without any clock

set_load 10 [all_outputs]
