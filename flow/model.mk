# Murphi models of the board link and the scheduler grant pipeline (outside CI)

MODEL_DIR   := $(BUILD)/model
MODEL_CHECK := sh model/check.sh

.PHONY: model model-link model-sched model-variants

model: model-link model-sched model-variants

# board link, data one way and both ways
model-link:
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link DUPLEX=false
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_duplex DUPLEX=true CHAN=2

model-sched:
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched

# rules that the design rejected must still break their models
model-variants:
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_charge_open DUPLEX=false CHARGE_OPEN_FRAME=true \
	  --expect "receiver buffer overflow"
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_freed_only DUPLEX=false LIMIT_FROM_FREED=true \
	  --expect "liveness property"
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_no_idle_cut DUPLEX=false IDLE_CUTS_FRAME=false \
	  --expect "liveness property"
