# Murphi models of the board link and the scheduler grant pipeline (outside CI)

MODEL_DIR   := $(BUILD)/model
MODEL_CHECK := sh model/check.sh
SCHED_FLAGS := --flags "--deadlock-detection off --pack-state off"

.PHONY: model model-link model-sched model-variants

model: model-link model-sched model-variants

# frames one way with the drain check, then both ways without it
model-link:
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_duplex DUPLEX=true CAP=2 CHAN=2 CHECK_DRAIN=false

# the wait bound, then the port-up mask with a port going down and coming back
model-sched:
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_down DOWNS=1 REJOIN=true WATCH=false $(SCHED_FLAGS)

# rules that the design rejected must still break their models
model-variants:
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_charge_open CHARGE_OPEN_FRAME=true \
	  --expect "receiver buffer overflow"
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_freed_only LIMIT_FROM_FREED=true \
	  --expect "liveness property"
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_no_idle_cut IDLE_CUTS_FRAME=false \
	  --expect "liveness property"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_no_bypass NO_BYPASS=true $(SCHED_FLAGS) \
	  --expect "destination granted to two transfers"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_shared_pointer SHARED_POINTER=true $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_admit_if_fits ADMIT_IF_FITS=true $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_short_age AGE=4 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_admit_late ADMIT_LAG=1 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_bound_short BOUND=18 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
