"""A target as a function of a few existing nets: support chosen on the simulated vectors, then a two-level cover."""

import numpy


def bits(words):
    return numpy.unpackbits(words.view(numpy.uint8)).astype(bool)


class Samples:
    """Distinct vectors over the candidate rows and the target, with how often each was seen."""

    def __init__(self, target, candidates):
        matrix = numpy.vstack([numpy.asarray(candidates, dtype=bool), target[None, :]])
        packed = numpy.packbits(matrix, axis=0).T.copy()
        unique, first, counts = numpy.unique(packed.view([("", packed.dtype)] * packed.shape[1]).ravel(),
                                             return_index=True, return_counts=True)
        self.rows = [row[first] for row in candidates]
        self.target = target[first].astype(numpy.int64)
        self.weights = counts.astype(numpy.float64)

    def conflicts(self, classes, count):
        """Weighted pairs of vectors in one class with different target values."""
        totals = numpy.bincount(classes * 2 + self.target, weights=self.weights, minlength=2 * count)
        totals = totals.reshape(count, 2)
        return float((totals[:, 0] * totals[:, 1]).sum())

    def classes(self, chosen):
        classes = numpy.zeros(len(self.target), dtype=numpy.int64)
        for index in chosen:
            classes = classes * 2 + self.rows[index]
        classes = numpy.unique(classes, return_inverse=True)[1].ravel()
        return classes, int(classes.max()) + 1 if len(classes) else 1

    def consistent(self, chosen):
        classes, count = self.classes(chosen)
        return self.conflicts(classes, count) == 0


def complete(samples, start, search, banned=None, first=None):
    """Adds rows one at a time, each removing the most conflicting pairs, then drops rows that the rest make redundant."""
    chosen = list(start)
    classes, count = samples.classes(chosen)
    remaining = samples.conflicts(classes, count)
    while remaining:
        if len(chosen) == search:
            return None
        best = None
        options = [first] if first is not None and not chosen else range(len(samples.rows))
        for index in options:
            if index in chosen or index == banned:
                continue
            score = samples.conflicts(classes * 2 + samples.rows[index], count * 2)
            if best is None or score < best[0]:
                best = (score, index)
        if best is None or best[0] >= remaining:
            return None
        chosen.append(best[1])
        classes, count = samples.classes(chosen)
        remaining = best[0]
    for index in list(chosen):
        trial = [other for other in chosen if other != index]
        if samples.consistent(trial):
            chosen = trial
    return chosen


def shrink(samples, chosen, search):
    """Drops each chosen row in turn and completes the rest greedily, keeping any smaller result."""
    improved = True
    while improved:
        improved = False
        for index in list(chosen):
            trial = complete(samples, [other for other in chosen if other != index], search, banned=index)
            if trial is not None and len(trial) < len(chosen):
                chosen = trial
                improved = True
                break
    return chosen


def select(target, candidates, largest, search=14, starts=6, previous=None):
    """Candidate rows on which target is a function, at most largest of them, or None. The search grows the
    previous choice first, then starts afresh, and then from each of the best first rows."""
    samples = Samples(target, candidates)
    attempts = []
    if previous:
        attempts.append(complete(samples, previous, search))
    attempts.append(complete(samples, [], search))
    best = None
    for chosen in attempts:
        if chosen is not None:
            chosen = shrink(samples, chosen, search)
            if best is None or len(chosen) < len(best):
                best = chosen
    if best is None or len(best) > largest:
        base = samples.conflicts(numpy.zeros(len(samples.target), dtype=numpy.int64), 1)
        scores = sorted((samples.conflicts(row.astype(numpy.int64), 2), index) for index, row in enumerate(samples.rows))
        for score, index in scores[:starts]:
            if score >= base:
                break
            trial = complete(samples, [], search, first=index)
            if trial is not None:
                trial = shrink(samples, trial, search)
                if best is None or len(trial) < len(best):
                    best = trial
    return best if best is not None and len(best) <= largest else None


def truth_table(target, rows):
    """Minterms seen with value 1 and with value 0, over the chosen rows (first row is the most significant bit)."""
    minterm = numpy.zeros(len(target), dtype=numpy.int64)
    for row in rows:
        minterm = minterm * 2 + row
    on = set(numpy.unique(minterm[target]).tolist())
    off = set(numpy.unique(minterm[~target]).tolist())
    return on, off


def minimize(on, off, width):
    """Prime implicants of on plus the unseen minterms, then a greedy cover of on. Cubes are (mask, value) pairs."""
    allowed = set(range(2 ** width)) - off
    full = (1 << width) - 1
    level = {(full, minterm) for minterm in allowed}
    primes = set()
    while level:
        merged = set()
        used = set()
        by_mask = {}
        for mask, value in level:
            by_mask.setdefault(mask, set()).add(value)
        for mask, values in by_mask.items():
            for value in values:
                for bit in range(width):
                    flag = 1 << bit
                    if mask & flag and not value & flag and (value | flag) in values:
                        merged.add((mask & ~flag, value))
                        used.add((mask, value))
                        used.add((mask, value | flag))
        primes |= level - used
        level = merged

    def covers(cube, minterm):
        return minterm & cube[0] == cube[1]

    cover = []
    left = set(on)
    while left:
        cube = max(primes, key=lambda cube: (sum(1 for minterm in left if covers(cube, minterm)),
                                             -bin(cube[0]).count("1")))
        cover.append(cube)
        left = {minterm for minterm in left if not covers(cube, minterm)}
    return cover


def sop(cover, pins):
    """Liberty function text of a cover over the pins (first pin is the most significant bit)."""
    width = len(pins)
    if not cover:
        return "0"
    terms = []
    for mask, value in cover:
        literals = []
        for position, pin in enumerate(pins):
            flag = 1 << (width - 1 - position)
            if mask & flag:
                literals.append(pin if value & flag else f"!{pin}")
        if not literals:
            return "1"
        terms.append("(" + " * ".join(literals) + ")")
    return " + ".join(terms)


def evaluate(cover, rows):
    """Value of a cover on boolean rows (first row is the most significant bit)."""
    width = len(rows)
    result = numpy.zeros(len(rows[0]) if rows else 0, dtype=bool)
    for mask, value in cover:
        term = numpy.ones_like(result)
        for position, row in enumerate(rows):
            flag = 1 << (width - 1 - position)
            if mask & flag:
                term &= row if value & flag else ~row
        result |= term
    return result
