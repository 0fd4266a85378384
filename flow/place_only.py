# Placement alone for make pnr-place, run by nextpnr-ecp5 --run: the same steps
# as the full flow up to routing, so the placed netlist written by --write is
# the one that the router would get.
import os

ctx.pack()
exec(open("flow/floorplan.py").read())
ctx.place()
if os.environ.get("PNR_RELOCATE", "0") == "1":
    exec(open("flow/reset_relocate.py").read())
if os.environ.get("PNR_PULL", "1") == "1":
    exec(open("flow/pull_flops.py").read())
