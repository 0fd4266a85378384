# Helpers shared by the scripts that nextpnr-ecp5 runs (flow/floorplan.py,
# flow/reset_relocate.py, flow/pull_flops.py and the pull check), read with
# exec from the repository root


def each(iterable):
    # the bindings' iterators lack __iter__, so they are walked by hand
    it = iterable.__iter__()
    while True:
        try:
            yield it.__next__()
        except StopIteration:
            return


def bel_xy(bel):
    loc = ctx.getBelLocation(bel)
    return loc.x, loc.y
