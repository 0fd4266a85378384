# Places the case, moves one flip-flop of each set to a far corner and checks
# that flow/pull_flops.py brings it back beside its neighbours
exec(open("flow/pnr_walk.py").read())

ctx.pack()
ctx.place()

flops = sorted(str(p.first) for p in each(ctx.cells) if str(p.second.type) == "TRELLIS_FF")
# a flip-flop of the reset set, and a flip-flop of the other set that does not feed it
held = [n for n in flops if n.startswith("z_")][:1]
feeders = set()
if held:
    for pair in each(ctx.cells[held[0]].ports):
        if str(pair.first) == "M" and pair.second.net is not None:
            feeders.add(str(pair.second.net.driver.cell.name))
chosen = held + [n for n in flops if n.startswith("late_") and n not in feeders][:1]
if len(chosen) != 2:
    raise RuntimeError("pull case: expected flip-flops of z and late, found %s" % flops)

corners = ["X120/Y90/SLICEA.FF0", "X121/Y91/SLICEA.FF0"]
home = {}
for name, corner in zip(chosen, corners):
    cell = ctx.cells[name]
    home[name] = bel_xy(cell.bel)
    ctx.unbindBel(cell.bel)
    ctx.bindBel(corner, cell, STRENGTH_STRONG)
    if not ctx.isBelLocationValid(corner, False):
        raise RuntimeError("pull case: %s is not legal at %s" % (name, corner))

exec(open("flow/pull_flops.py").read())

for name in chosen:
    x, y = bel_xy(ctx.cells[name].bel)
    hx, hy = home[name]
    distance = abs(x - hx) + abs(y - hy)
    print("pull case: %s placed at X%d/Y%d, %d tiles from where the placer put it" % (name, x, y, distance))
    if distance > 12:
        raise RuntimeError("pull case: %s was not pulled back" % name)
print("pull case: PASS")
