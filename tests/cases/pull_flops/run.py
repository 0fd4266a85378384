# Places the case, moves one flip-flop of each set to a far corner and checks
# that flow/pull_flops.py brings it back beside its neighbours
ctx.pack()
ctx.place()


def _each(iterable):
    it = iterable.__iter__()
    while True:
        try:
            yield it.__next__()
        except StopIteration:
            return


def _loc(bel):
    loc = ctx.getBelLocation(bel)
    return loc.x, loc.y


flops = sorted(str(p.first) for p in _each(ctx.cells) if str(p.second.type) == "TRELLIS_FF")
# a flip-flop of the reset set, and a flip-flop of the other set that does not feed it
held = [n for n in flops if n.startswith("z_")][:1]
readers = set()
if held:
    for pair in _each(ctx.cells[held[0]].ports):
        if str(pair.first) == "M" and pair.second.net is not None:
            readers.add(str(pair.second.net.driver.cell.name))
chosen = held + [n for n in flops if n.startswith("late_") and n not in readers][:1]
if len(chosen) != 2:
    raise RuntimeError("pull case: expected flip-flops of z and late, found %s" % flops)

corners = ["X120/Y90/SLICEA.FF0", "X121/Y91/SLICEA.FF0"]
home = {}
for name, corner in zip(chosen, corners):
    cell = ctx.cells[name]
    home[name] = _loc(cell.bel)
    ctx.unbindBel(cell.bel)
    ctx.bindBel(corner, cell, STRENGTH_STRONG)
    if not ctx.isBelLocationValid(corner, False):
        raise RuntimeError("pull case: %s is not legal at %s" % (name, corner))

exec(open("flow/pull_flops.py").read())

for name in chosen:
    x, y = _loc(ctx.cells[name].bel)
    hx, hy = home[name]
    distance = abs(x - hx) + abs(y - hy)
    print("pull case: %s placed at X%d/Y%d, %d tiles from where the placer put it" % (name, x, y, distance))
    if distance > 12:
        raise RuntimeError("pull case: %s was not pulled back" % name)
print("pull case: PASS")
