# The 115 MHz check of release 2.0 (specification, section Release 2.0): both levels' release 2.0
# layouts timed at the 115 MHz grade's clocks (clk_core 8.695 ns, clk_axi 17.39 ns) under sign-off
# configurations of their own names and design files, each with an output folder of its own. It runs
# the sign-off's constraint and timing checks on the layouts that make signoff built and signed off at
# 8.000 ns; it is a check of the 115 MHz grade, not either level's sign-off.
TIMING_115_CHECKS := sdc,constrained,slack

timing-115-anode:
	signoff run signoff/gsac_anode_115.toml -j $(THREADS) --only $(TIMING_115_CHECKS) \
	    --out build/signoff/gsac_anode_115 2>&1 | tee build/gsac_anode/timing_115.log

timing-115-top:
	signoff run signoff/gadulka_sac_115.toml -j $(THREADS) -D anode_views=$(ANODE_VIEWS) --only $(TIMING_115_CHECKS) \
	    --out build/signoff/gadulka_sac_115 2>&1 | tee build/gadulka_sac/timing_115.log

.PHONY: timing-115-anode timing-115-top
