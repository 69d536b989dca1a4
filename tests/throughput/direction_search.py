#!/usr/bin/env python3
"""Search for the pan direction that holds the most cycles for bank conflicts.

rows lists every direction class of a plain pan (major axis, row step N and
length L) with the settings that the reference model's setup gives for it,
and shares the list out between the simulator runs. table reads the logs of
those runs, writes the table of held cycles per input pixel in the steady
lines, and fails when a direction holds more than the claimed worst one. Run
from the repository root.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import mbe_model as m  # noqa: E402

ONE = 4096
SHUTTER = 256
SETTLE_LINES = 8
STRIPE_PIXELS = 512
LENGTHS = range(1, m.DEPTH)

# y-major directions that also run over the whole 1920-pixel line, to show
# that their stripes are alike
FULL_WIDTH = ((256, 7), (-256, 7), (128, 6), (77, 5), (-77, 5), (1, 7), (-1, 7), (-200, 3))

RESULT = re.compile(r"^RESULT (\S+) major ([xy]) step (-?\d+) length (\d+) stripes (\d+) lines (\d+) pixels (\d+) "
                    r"cycles (\d+) least_pair (\d+) worst_pair (\d+)\s*$")
STRIPE = re.compile(r"^STRIPE (\S+) (\d+) cycles (\d+) least_pair (\d+) worst_pair (\d+)\s*$")
EXIT = re.compile(r"^simulator: (.*)$")


def direction_name(axis, step, length, suffix=""):
    return f"{axis}_{step:+04d}_{length}{suffix}"


def parse_direction(text):
    axis, step, length = text.split(":")
    if axis not in ("x", "y"):
        raise ValueError(text)
    return axis, int(step), int(length)


def directions():
    for length in LENGTHS:
        for step in range(0, 256):
            yield "x", step, length
        for step in range(-256, 257):
            yield "y", step, length


def translation(axis, step, length):
    """dC and dF of a pan whose setup gives this direction and length."""
    major = ONE * length
    minor = 16 * step * length
    return (major, minor) if axis == "x" else (minor, major)


def line_period(axis, step):
    """Lines after which the walks of a line repeat, bank parity aside. For
    major axis x the phase follows the column alone."""
    if axis == "x":
        return 1
    return 256 // math.gcd(step % 256, 256)


class Direction:
    def __init__(self, axis, step, length, full_width=False):
        self.axis = axis
        self.step = step
        self.length = length
        self.full_width = full_width
        self.name = direction_name(axis, step, length, "_full" if full_width else "")
        # major axis x takes its phase from the absolute column, so the four
        # stripes of a 1920-pixel line walk differently and all of them run
        if axis == "x":
            self.width, self.measured = 1920, 4
        else:
            self.width, self.measured = (1920 if full_width else 480), max(8, line_period(axis, step))
        self.height = SETTLE_LINES + self.measured + 2
        self.pixels = self.width // m.STRIPE_USEFUL * self.height * STRIPE_PIXELS

    def key(self):
        return self.axis, self.step, self.length

    def line(self):
        """The harness's direction line, with the settings of the model's setup."""
        dc, df = translation(self.axis, self.step, self.length)
        params = m.Params(current=[ONE, 0, dc, 0, ONE, df], previous=m.identity(), shutter=SHUTTER,
                          width=self.width, height=self.height)
        s = m.setup(params)
        corners = [(x, y) for x in (-m.APRON, self.width + m.APRON - 1) for y in (0, self.height - 1)]
        lengths = {m.target_length(s, x, y) for x, y in corners}
        if (s.major_y, s.step, lengths) != (self.axis == "y", self.step, {self.length}):
            sys.exit(f"direction-search: the pan {dc}, {df} gives major {'y' if s.major_y else 'x'}, step "
                     f"{s.step} and Lt {sorted(lengths)} in the model, not {self.axis}, {self.step} and "
                     f"{self.length}")
        limit = 4 * self.pixels + 10000
        return (f"{self.name} {self.width} {self.height} {SETTLE_LINES} {self.measured} {dc & 0xFFFFFF:06x} "
                f"{df & 0xFFFFFF:06x} {int(s.major_y)} {s.step} {self.length} {limit}")


def read_directions(path):
    """The direction lines as the harness reads them."""
    found = {}
    for text in open(path).read().splitlines():
        words = text.split()
        if len(words) != 11:
            sys.exit(f"direction-search: FAIL, {path}: not a direction line: {text}")
        direction = Direction("y" if words[7] == "1" else "x", int(words[8]), int(words[9]),
                              words[0].endswith("_full"))
        direction.name = words[0]
        found[direction.name] = direction
    return found


def write_rows(args):
    if args.only:
        chosen = [Direction(*parse_direction(text)) for text in args.only.split(",")]
    else:
        chosen = [Direction(*d) for d in directions()]
        chosen += [Direction("y", step, length, True) for step, length in FULL_WIDTH]
    os.makedirs(args.out, exist_ok=True)
    lines = [d.line() for d in chosen]
    with open(os.path.join(args.out, "directions.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # shares of about equal cycles, one simulator run each
    count = min(args.jobs, len(chosen))
    shares = [[] for _ in range(count)]
    load = [0] * count
    for index in sorted(range(len(chosen)), key=lambda i: -chosen[i].pixels):
        share = load.index(min(load))
        shares[share].append(index)
        load[share] += chosen[index].pixels
    with open(os.path.join(args.out, "rows.txt"), "w") as rows:
        for share, indices in enumerate(shares):
            path = os.path.join(args.out, f"share{share}.txt")
            with open(path, "w") as handle:
                handle.write("".join(lines[i] + "\n" for i in sorted(indices)))
            rows.write(f"+directions={path}\n")
    full = sum(d.full_width for d in chosen)
    print(f"direction-search: {len(chosen) - full} directions and {full} at full width in {count} runs, "
          f"{sum(load)} pixels")


class Result:
    def __init__(self, direction):
        self.direction = direction
        self.share = None
        self.problems = []
        self.stripes = []
        self.pixels = None

    def held(self):
        return self.cycles - self.pixels

    def per_pixel(self):
        return self.held() / self.pixels

    def worst_pair(self):
        return (self.worst - 2 * STRIPE_PIXELS) / (2 * STRIPE_PIXELS)


def read_share(share, path, results):
    """Attributes every line of one run's log to its direction."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"no log {path} ({error.strerror})"]
    problems = []
    current = None
    ended = None
    status = None
    ran = []
    for line in lines:
        words = line.split()
        if line.startswith("DIRECTION ") and len(words) == 2:
            current = results.get(words[1])
            if current is None:
                problems.append(f"a direction that is not in the list: {words[1]}")
            elif current.share is not None:
                problems.append(f"{words[1]} run twice")
            else:
                current.share = share
                ran.append(current)
            continue
        if line.startswith("ERROR"):
            if "the search harness found" in line:
                continue
            named = results.get(words[1].rstrip(":")) if len(words) > 1 else None
            owner = named or current
            if owner is None or words[1:2] == ["none:"]:
                problems.append(line)
            elif len(owner.problems) < 3:
                owner.problems.append(line)
            continue
        match = STRIPE.match(line)
        if match and match.group(1) in results:
            results[match.group(1)].stripes.append(tuple(int(v) for v in match.groups()[1:]))
            continue
        match = RESULT.match(line)
        if match:
            found = match.groups()
            result = results.get(found[0])
            d = result.direction if result else None
            if d is None or (found[1], int(found[2]), int(found[3])) != (d.axis, d.step, d.length):
                problems.append(f"a result that is not in the list: {line}")
                continue
            result.stripe_count, result.lines, result.pixels, result.cycles, result.least, result.worst = (
                int(v) for v in found[4:])
            continue
        if line.startswith("SEARCH "):
            ended = line
        match = EXIT.match(line)
        if match:
            status = match.group(1)
    if status is None:
        problems.append("no exit status of the simulator")
    elif ended is None:
        problems.append(f"simulator {status} before the end of the run"
                        + (f", in {ran[-1].direction.name}" if ran else ""))
        if ran:
            ran[-1].problems.append(f"run {share} ended in it, simulator {status}")
    elif not ((status == "exit 0" and ended.startswith("SEARCH PASS"))
              or (status == "exit 1" and ended.startswith("SEARCH FAIL"))):
        problems.append(f"simulator {status} after {ended}")
    return problems


def judge(result):
    d = result.direction
    if result.share is None:
        result.problems.append("not run")
    if result.problems:
        return
    if result.pixels is None:
        result.problems.append("no result line")
        return
    if len(result.stripes) != result.stripe_count or [s[0] for s in result.stripes] != list(range(result.stripe_count)):
        result.problems.append(f"{len(result.stripes)} stripe lines for {result.stripe_count} stripes")
    elif sum(s[1] for s in result.stripes) != result.cycles:
        result.problems.append("stripe cycles do not add up to the result")
    if (result.lines, result.stripe_count) != (d.measured, d.width // m.STRIPE_USEFUL) \
            or result.pixels != result.stripe_count * result.lines * STRIPE_PIXELS or result.cycles < result.pixels:
        result.problems.append(f"{result.pixels} pixels and {result.cycles} cycles for {result.stripe_count} "
                               f"stripes of {result.lines} lines")
    # the line pattern of major axis x repeats every second line
    if d.axis == "x":
        for stripe, _, least, worst in result.stripes:
            if least != worst:
                result.problems.append(f"stripe {stripe}: pairs of steady lines take {least} to {worst} cycles")


def format_figure(result):
    d = result.direction
    return f"{d.axis} N = {d.step:+d} L = {d.length} ({result.per_pixel():.4f})"


def write_table(args):
    path = os.path.join(args.out, "directions.txt")
    try:
        listed = read_directions(path)
        shares = [line for line in open(os.path.join(args.out, "rows.txt")).read().splitlines() if line.strip()]
    except OSError as error:
        sys.exit(f"direction-search: FAIL, cannot read {error.filename}: {error.strerror}")
    results = {text: Result(d) for text, d in listed.items()}
    run_problems = []
    for share in range(len(shares)):
        for problem in read_share(share, os.path.join(args.out, "logs", f"{share}.log"), results):
            run_problems.append(f"run {share}: {problem}")
            for result in results.values():
                if result.share == share and not result.problems:
                    result.problems.append(f"run {share} failed")
    for result in results.values():
        judge(result)

    # full-width runs against their one-stripe runs
    single = {r.direction.key(): r for r in results.values() if not r.direction.full_width}
    for result in results.values():
        if not result.direction.full_width or result.problems:
            continue
        alone = single.get(result.direction.key())
        cycles = {s[1] for s in result.stripes}
        if len(cycles) != 1:
            result.problems.append(f"stripes take {sorted(cycles)} cycles")
        elif alone is None or alone.problems or cycles != {alone.cycles}:
            result.problems.append(f"stripes take {cycles.pop()} cycles, one stripe alone "
                                   f"{'no figure' if alone is None or alone.problems else alone.cycles}")

    failed = [r for r in results.values() if r.problems]
    measured = [r for r in results.values() if not r.problems and not r.direction.full_width]
    measured.sort(key=lambda r: (-r.per_pixel(), r.direction.axis, r.direction.step, r.direction.length))
    full = [r for r in results.values() if not r.problems and r.direction.full_width]

    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write(f"{'rank':>5} {'major':>5} {'N':>5} {'L':>2} {'stripes':>7} {'lines':>5} {'pixels':>7} "
                     f"{'cycles':>7} {'held':>6} {'held/pixel':>10} {'worst pair':>10}\n")
        for rank, r in enumerate(measured, 1):
            d = r.direction
            handle.write(f"{rank:>5} {d.axis:>5} {d.step:>5} {d.length:>2} {r.stripe_count:>7} {r.lines:>5} "
                         f"{r.pixels:>7} {r.cycles:>7} {r.held():>6} {r.per_pixel():>10.4f} "
                         f"{r.worst_pair():>10.4f}\n")
    with open(os.path.join(args.out, "failed.txt"), "w") as handle:
        handle.write("".join(f"{r.direction.name}: {'; '.join(r.problems)}\n" for r in failed))
        handle.write("".join(problem + "\n" for problem in run_problems))

    print(f"direction-search: worst {min(args.show, len(measured))} of {len(measured)} directions, held cycles "
          f"per input pixel over the steady lines and in their worst pair")
    for rank, r in enumerate(measured[: args.show], 1):
        d = r.direction
        print(f"  {rank:>3}  major {d.axis}  N {d.step:>+5d}  L {d.length}  {r.per_pixel():.4f}  "
              f"{r.worst_pair():.4f}")
    for axis in ("x", "y"):
        of_axis = [r for r in measured if r.direction.axis == axis]
        idle = [r for r in of_axis if r.held() == 0]
        print(f"direction-search: major {axis}, {len(of_axis)} directions, {len(idle)} without a held cycle")
    if full:
        print(f"direction-search: {len(full)} y-major directions at full width, each stripe as one stripe alone")

    verdict = []
    for problem in run_problems[:10]:
        print(f"direction-search: {problem}")
    if failed:
        verdict.append(f"{len(failed)} directions failed")
        for r in failed[:10]:
            print(f"direction-search: {r.direction.name}: {'; '.join(r.problems)}")
    claim = parse_direction(args.claim)
    claimed = {r.direction.key(): r for r in measured}.get(claim)
    if claimed is None:
        verdict.append(f"no figure for the claimed worst direction {claim[0]} N = {claim[1]:+d} L = {claim[2]}")
    else:
        print(f"direction-search: claimed worst {format_figure(claimed)}")
        # held / pixels compared exactly
        more = [r for r in measured if r.held() * claimed.pixels > claimed.held() * r.pixels]
        ties = [r for r in measured if r is not claimed and r.held() * claimed.pixels == claimed.held() * r.pixels]
        if ties:
            print(f"direction-search: {len(ties)} directions hold as many: "
                  + ", ".join(format_figure(r) for r in ties[:8]) + (", ..." if len(ties) > 8 else ""))
        if more:
            verdict.append(f"{len(more)} of {len(measured)} directions hold more than {format_figure(claimed)}, "
                           f"the worst {format_figure(more[0])}")
    if verdict:
        print("direction-search: FAIL, " + ", ".join(verdict))
        sys.exit(1)
    print(f"direction-search: PASS, none of {len(measured)} directions holds more than {format_figure(claimed)}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    rows = sub.add_parser("rows", help="write the direction lists")
    rows.add_argument("--out", required=True)
    rows.add_argument("--only", help="these directions alone, as AXIS:N:L,...")
    rows.add_argument("--jobs", type=int, default=4, help="simulator runs to share the directions")
    table = sub.add_parser("table", help="judge the logs of the runs")
    table.add_argument("--out", required=True)
    table.add_argument("--claim", required=True, help="the worst direction, as AXIS:N:L")
    table.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    if args.command == "rows":
        write_rows(args)
    else:
        write_table(args)


if __name__ == "__main__":
    main()
