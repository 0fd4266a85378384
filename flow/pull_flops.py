# Moves flip-flops that strict legalisation left far from their logic back
# beside it, run by nextpnr-ecp5 --pre-route after placement (and by
# flow/place_only.py).
#
# A tile takes flip-flops of one clock and LSR only, and by the time the small
# control sets are legalised every tile near their logic already holds another
# set, so each of them goes to the nearest tile that will take it, often tens
# of tiles away. Once every cell is placed, tiles of the same set have usually
# filled in beside the logic. So each flip-flop that lies more than PULL_FAR
# tiles outside the box around its data neighbours moves to the free and
# legal site nearest the middle of that box, if that shortens its farthest
# connection. Where no site is free, a tile with one or two flip-flops that
# can each move three tiles at most is cleared for it. A register between two
# distant units lies inside its box and stays. Moves shift the boxes of other
# flip-flops, so the step runs up to three passes.
#
# The neighbours are the driver of the data and enable inputs and the readers
# of the output, leaving out clock and LSR pins, constants and nets of more
# than PULL_FANOUT readers. Only flip-flops that take their data on M move.
# One that takes it on DI, a constant among them, stays, because DI comes only
# from the LUT beside it in the slice and the router cannot reach it from
# elsewhere.
import os

PULL_FAR = int(os.environ.get("PULL_FAR", "8"))
PULL_RADIUS = int(os.environ.get("PULL_RADIUS", "12"))
PULL_FANOUT = 32
EVICT_RADIUS = 3
PULL_PASSES = 3
SITES = ["SLICE%s.FF%d" % (s, f) for s in "ABCD" for f in (0, 1)]

exec(open("flow/pnr_walk.py").read())


def _constant(net):
    driver = net.driver.cell
    return driver is None or str(driver.name).startswith("$PACKER_")


def _neighbours(cell):
    """Data neighbours of a flip-flop, or None if it must stay."""
    found = []
    for pair in each(cell.ports):
        port, info = str(pair.first), pair.second
        net = info.net
        if port == "DI" and net is not None:
            return None
        if net is None or port in ("CLK", "LSR"):
            continue
        if port == "Q":
            users = [u for u in each(net.users)]
            if len(users) > PULL_FANOUT:
                continue
            found += [u.cell for u in users if str(u.port) not in ("CLK", "LSR") and u.cell is not None]
        else:
            if _constant(net):
                if port == "M":
                    return None
                continue
            found.append(net.driver.cell)
    return [c for c in found if c.name != cell.name and c.bel is not None]


def _farthest(spot, neighbours):
    x, y = spot
    return max(abs(nx - x) + abs(ny - y) for nx, ny in (bel_xy(c.bel) for c in neighbours))


def _box(neighbours):
    spots = [bel_xy(c.bel) for c in neighbours]
    xs = [x for x, _ in spots]
    ys = [y for _, y in spots]
    return min(xs), min(ys), max(xs), max(ys)


def _outside(spot, box):
    x, y = spot
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def _ring(target, radius):
    x0, y0 = target
    return [(x0 + dx, y0 + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
            if max(abs(dx), abs(dy)) == radius]


def _sites(x, y):
    bels = []
    for site in SITES:
        bel = "X%d/Y%d/%s" % (x, y, site)
        try:
            if str(ctx.getBelType(bel)) == "TRELLIS_FF":
                bels.append(bel)
        except Exception:
            pass
    return bels


def _bind(cell, bel):
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if ctx.isBelLocationValid(bel, False):
        return True
    ctx.unbindBel(bel)
    return False


def _try(cell, target, radius_limit, avoid=None, better=None):
    """Binds cell to the free legal site nearest target, outside tile avoid
    and, if better is given, only in a tile for which better(x, y) holds."""
    for radius in range(radius_limit + 1):
        for x, y in _ring(target, radius):
            if (x, y) == avoid or (better is not None and not better(x, y)):
                continue
            for bel in _sites(x, y):
                if ctx.checkBelAvail(bel) and _bind(cell, bel):
                    return bel
    return None


def _evict(cell, target, better):
    """Frees the tile nearest target whose one or two flip-flops can each move
    at most EVICT_RADIUS tiles, and binds cell there."""
    for radius in range(PULL_RADIUS + 1):
        for x, y in _ring(target, radius):
            if not better(x, y):
                continue
            bels = _sites(x, y)
            tenants = [ctx.getBoundBelCell(b) for b in bels if not ctx.checkBelAvail(b)]
            if not bels or not 1 <= len(tenants) <= 2:
                continue
            if any(int(t.belStrength) > int(STRENGTH_STRONG) or _neighbours(t) is None for t in tenants):
                continue
            homes = [(t, t.bel) for t in tenants]
            for tenant, home in homes:
                ctx.unbindBel(home)
            placed = []
            for tenant, home in homes:
                if _try(tenant, (x, y), EVICT_RADIUS, avoid=(x, y)) is None:
                    break
                placed.append(tenant)
            if len(placed) == len(homes):
                for bel in bels:
                    if ctx.checkBelAvail(bel) and _bind(cell, bel):
                        for tenant in placed:
                            tenant.setAttr("NEXTPNR_BEL", str(tenant.bel))
                        return bel, len(placed)
            for tenant in placed:
                ctx.unbindBel(tenant.bel)
            for tenant, home in homes:
                ctx.bindBel(home, tenant, STRENGTH_STRONG)
    return None, 0


def _candidates():
    found = []
    fixed = 0
    for pair in each(ctx.cells):
        cell = pair.second
        if str(cell.type) != "TRELLIS_FF" or cell.bel is None:
            continue
        neighbours = _neighbours(cell)
        if neighbours is None:
            fixed += 1
            continue
        if not neighbours:
            continue
        out = _outside(bel_xy(cell.bel), _box(neighbours))
        if out > PULL_FAR:
            found.append((out, str(pair.first)))
    found.sort(reverse=True)
    return found, fixed


def pull_flops():
    moved = []
    evicted = 0
    for step in range(PULL_PASSES):
        candidates, fixed = _candidates()
        waiting = set(name for _, name in candidates)
        before = len(moved)
        for _, name in candidates:
            waiting.discard(name)
            cell = ctx.cells[name]
            neighbours = _neighbours(cell)
            old = cell.bel
            spot = bel_xy(old)
            # A neighbour that is itself still to move is no guide to where
            # this one belongs; with only such neighbours it waits a pass.
            settled = [c for c in neighbours if str(c.name) not in waiting]
            if not settled:
                continue
            box = _box(settled)
            if _outside(spot, box) <= PULL_FAR:
                continue
            far = _farthest(spot, neighbours)
            target = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)

            def better(x, y):
                return _farthest((x, y), neighbours) < far

            ctx.unbindBel(old)
            new = _try(cell, target, PULL_RADIUS, better=better)
            count = 0
            if new is None:
                new, count = _evict(cell, target, better)
            if new is None:
                ctx.bindBel(old, cell, STRENGTH_STRONG)
                if not ctx.isBelLocationValid(old, False):
                    raise RuntimeError("pull_flops: %s is not legal back at %s" % (name, old))
                continue
            # keeps a netlist written before routing true to the placement
            cell.setAttr("NEXTPNR_BEL", str(new))
            evicted += count
            moved.append((name, str(old), str(new), far, _farthest(bel_xy(new), neighbours)))
        print("pull_flops: pass %d, %d flip-flops more than %d tiles outside their data neighbours, %d moved; "
              "%d stay for data on DI" % (step + 1, len(candidates), PULL_FAR, len(moved) - before, fixed))
        if len(moved) == before:
            break

    print("pull_flops: %d moves, %d neighbouring flip-flops moved aside to make room" % (len(moved), evicted))
    for name, old, new, before, after in moved:
        if before > 4 * PULL_FAR:
            print("pull_flops: %-60s %-20s -> %-20s farthest %3d -> %3d tiles" % (name[:60], old, new, before, after))


pull_flops()
