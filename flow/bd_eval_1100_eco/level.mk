# bd_eval, 1.1 GHz speed grade, rate floor ECO: a metal-only change on the routed 1.1 GHz top (make include)

include flow/bd_eval_1100_eco/sources.mk
-include flow/bd_eval_1100_eco/bench.mk
