# nextpnr step shared by the out-of-context makefiles

# nextpnr logs into a temporary file, which becomes the seed's log only when
# nextpnr finished, timed the routed design and wrote its report. A crash, a
# missing input, a run stopped short or a missing report fails the rule and
# leaves no log that make would later take as up to date. nextpnr also exits
# with an error when a clock misses its target. That alone keeps the log,
# because each summary rule reports every seed and judges the figures itself.
#
# $(call ooc_nextpnr,arguments,report file)
define ooc_nextpnr
rm -f $@ $@.part $(2)
nextpnr-ecp5 $(1) --report $(2) --log $@.part > /dev/null 2>&1; status=$$?; \
  grep -q "^Info: Program finished normally" $@.part && \
  sed -n '/^Info: Routing complete/,$$p' $@.part | grep -q "Max frequency for clock" && \
  test -s $(2) && \
  { test $$status = 0 || ! grep "^ERROR:" $@.part | grep -qv "^ERROR: Max frequency for clock"; } || \
  { echo "$@: nextpnr failed (exit status $$status) or left no routed timing report, see $@.part"; exit 1; }
mv $@.part $@
endef
