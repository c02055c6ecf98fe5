# =============================================================================
# sim.mk - simulator command lines for the unit testbenches
# =============================================================================

# Four-state event simulation; one thread so that runs repeat exactly
SIMULATE := poppy sim --threads 1

# $(call simulate,TOP,FILES,OPTIONS): compile and run at once, exit 1 on $error
define simulate
$(SIMULATE) --top $(1) $(3) $(2)
endef
