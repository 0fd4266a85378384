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

# the wait bound with queues of two, with three sources, with three
# destinations, with two links whose drain outlasts every transfer, then
# ports going down, and with two links and three sources, where only the
# starving multicast is left out of the watch; then the turn of a freed
# destination, with one source that offers one candidate at a time beside an
# in-order one, and with two such sources beside an in-order one
model-sched:
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_three NS=3 SLOTS=1 BOUND=15 $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_wide ND=3 SLOTS=1 BOUND=11 $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_two_links_drain LINKS=2 SLOTS=1 DRAIN=3 BOUND=10 $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_down DOWNS=1 REJOIN=true WATCH=false $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_two_links_tenure NS=3 LINKS=2 SLOTS=1 WATCH_CONFLICT=false BOUND=16 $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair OFFER_ONE=1 IN_ORDER=true BOUND=16 $(SCHED_FLAGS)
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair_three NS=3 OFFER_ONE=2 IN_ORDER=true SLOTS=1 PASS_BOUND=3 BOUND=40 $(SCHED_FLAGS)

# a bound one short must fail, and so must the rules that the design rejected,
# among them a freed destination without a turn, a turn that only steers its
# holder's offer without holding others back, and a turn that offers the
# oldest packet for the destination whether or not it is a candidate,
# with a bound of 40 cycles, far above the 10 to 16 that the design meets;
# two links with a short drain show the conflict with the idle-link latency,
# which starves every other aged candidate too without a tenure limit, and a
# tenure one short runs out on a set with one link. The link variants leave
# out the join check, which would otherwise stop them on the join first. Two rejected rules starve a
# holder with one link, which the tenure check would report first, so their
# runs leave it off, and the late view runs without the tenure because with
# it the run took 843 s on the loaded machine.
model-variants:
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_charge_open CHARGE_OPEN_FRAME=true CHECK_JOIN=false \
	  --expect "credit stall on a far end that is up"
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_freed_only LIMIT_FROM_FREED=true CHECK_JOIN=false \
	  --expect "credit stall on a far end that is up"
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_no_idle_cut IDLE_CUTS_FRAME=false CHECK_JOIN=false \
	  --expect "credit stall on a far end that is up"
	$(MODEL_CHECK) model/link.m $(MODEL_DIR) link_stall_on_hold STALL_IGNORES_HOLD=true CHECK_JOIN=false \
	  --expect "credit stall on a far end that is up"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_bound_short BOUND=14 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_three_bound_short NS=3 SLOTS=1 BOUND=14 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_wide_bound_short ND=3 SLOTS=1 BOUND=10 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_two_links_drain_bound_short LINKS=2 SLOTS=1 DRAIN=3 BOUND=9 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_two_links LINKS=2 SLOTS=1 BOUND=40 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_two_links_tenure_bound_short NS=3 LINKS=2 SLOTS=1 WATCH_CONFLICT=false BOUND=15 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_two_links_no_tenure NS=3 LINKS=2 SLOTS=1 WATCH_CONFLICT=false TENURE=0 BOUND=40 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_short_tenure ND=3 SLOTS=1 TENURE=7 BOUND=11 $(SCHED_FLAGS) \
	  --expect "tenure ran out on a set with fewer than two links"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_idle_once LINKS=2 SLOTS=1 IDLE_ONCE=true BOUND=40 $(SCHED_FLAGS) \
	  --expect "unicast for an idle link refused"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_multicast_age_only NS=3 SLOTS=1 AGE_ALL=false BOUND=40 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_short_age AGE=3 AGE_ALL=false BOUND=40 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_no_bypass NO_BYPASS=true $(SCHED_FLAGS) \
	  --expect "destination granted to two transfers"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_shared_pointer SHARED_POINTER=true AGE_ALL=false BOUND=40 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_admit_if_fits ADMIT_IF_FITS=true AGE_ALL=false BOUND=40 CHECK_TENURE=false $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_admit_late ADMIT_LAG=1 BOUND=40 TENURE=0 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair_bound_short OFFER_ONE=1 IN_ORDER=true BOUND=15 $(SCHED_FLAGS) \
	  --expect "waited past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair_no_turns OFFER_ONE=1 IN_ORDER=true BOUND=40 TURNS=false $(SCHED_FLAGS) \
	  --expect "waiting unicast passed over past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair_no_hold OFFER_ONE=1 IN_ORDER=true BOUND=40 HOLD=false $(SCHED_FLAGS) \
	  --expect "waiting unicast passed over past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair_jump_any OFFER_ONE=1 IN_ORDER=true BOUND=40 JUMP_ANY=true $(SCHED_FLAGS) \
	  --expect "packets of one source out of order"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair_pass_short OFFER_ONE=1 IN_ORDER=true BOUND=40 PASS_BOUND=1 $(SCHED_FLAGS) \
	  --expect "waiting unicast passed over past the bound"
	$(MODEL_CHECK) model/sched.m $(MODEL_DIR) sched_fair_three_pass_short NS=3 OFFER_ONE=2 IN_ORDER=true SLOTS=1 PASS_BOUND=2 BOUND=40 $(SCHED_FLAGS) \
	  --expect "waiting unicast passed over past the bound"
