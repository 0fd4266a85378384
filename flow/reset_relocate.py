# Moves each reset copy to the middle of its own loads, run by nextpnr-ecp5
# --pre-route after placement (and by flow/place_only.py) when PNR_RELOCATE=1.
# The router cannot reach a moved copy whose data input is a constant, which
# comes from the LUT beside it, and a copy that takes its data from a net left
# the whole design without a legal placement, so the step is off by default.
#
# A reset copy drives hundreds of LSR pins. The static placer's wirelength model
# pulls a driver only by the pins at the edges of its net and gives a net of five
# or more loads no timing weight, so the copies gather beside the domain reset
# that drives them. Binding them before placement does not hold either, because
# strict legalisation rips up any cell outside a chain. So after placement each
# copy moves to the free flip-flop site nearest the median of its loads.
import collections

exec(open("flow/pnr_walk.py").read())


def _median(values):
    values = sorted(values)
    return values[len(values) // 2]


def relocate_reset_copies():
    moved = []
    for pair in each(ctx.cells):
        cell = pair.second
        if str(cell.type) != "TRELLIS_FF" or "reset_copy" not in [str(a.first) for a in each(cell.attrs)]:
            continue
        name = str(pair.first).lstrip("\\")
        net = None
        for port in each(cell.ports):
            if str(port.first) == "Q":
                net = port.second.net
        if net is None:
            raise RuntimeError("reset_relocate: %s drives nothing" % name)
        spots = [bel_xy(user.cell.bel) for user in each(net.users) if user.cell.bel is not None]
        if not spots:
            raise RuntimeError("reset_relocate: the loads of %s are not placed" % name)
        x, y = _median(s[0] for s in spots), _median(s[1] for s in spots)
        old = str(cell.bel)
        ox, oy = bel_xy(cell.bel)
        ctx.unbindBel(cell.bel)
        new = None
        for radius in range(0, 24):
            for dx in range(-radius, radius + 1):
                for dy in range(-radius, radius + 1):
                    if new is not None or max(abs(dx), abs(dy)) != radius:
                        continue
                    for site in ("SLICEA", "SLICEB", "SLICEC", "SLICED"):
                        for ff in ("FF0", "FF1"):
                            bel = "X%d/Y%d/%s.%s" % (x + dx, y + dy, site, ff)
                            if new is not None:
                                break
                            try:
                                if str(ctx.getBelType(bel)) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
                                    continue
                            except Exception:
                                continue
                            ctx.bindBel(bel, cell, STRENGTH_STRONG)
                            if ctx.isBelLocationValid(bel, False):
                                new = bel
                            else:
                                ctx.unbindBel(bel)
            if new is not None:
                break
        if new is None:
            ctx.bindBel(old, cell, STRENGTH_STRONG)
            raise RuntimeError("reset_relocate: no free flip-flop near X%d Y%d for %s" % (x, y, name))
        far = max(abs(sx - ox) + abs(sy - oy) for sx, sy in spots)
        near = max(abs(sx - bel_xy(cell.bel)[0]) + abs(sy - bel_xy(cell.bel)[1]) for sx, sy in spots)
        moved.append((name, old, new, len(spots), far, near))
    for name, old, new, loads, far, near in moved:
        print("reset_relocate: %-45s %-22s -> %-22s %5d loads, farthest %3d -> %3d tiles"
              % (name[:45], old, new, loads, far, near))
    if not moved:
        raise RuntimeError("reset_relocate: no reset copy found")


relocate_reset_copies()
