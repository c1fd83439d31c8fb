"""One-gate resubstitution: a target signature as a small function of existing signatures."""

import numpy


class Divisors:
    """Signatures of nets that a patch may read, in both polarities. Literal i < n is divisor i, literal i + n its complement."""

    def __init__(self, entries):
        self.sources = [source for source, _ in entries]
        self.count = len(entries)
        if entries:
            matrix = numpy.stack([value for _, value in entries])
            self.literals = numpy.concatenate([matrix, ~matrix])
        else:
            self.literals = numpy.zeros((0, 1), dtype=numpy.uint64)
        self.index = {}
        for literal in range(len(self.literals)):
            self.index.setdefault(self.literals[literal].tobytes(), literal)

    def source(self, literal):
        return self.sources[literal % self.count], literal >= self.count

    def covering(self, value):
        """Literals that are 1 wherever value is."""
        return numpy.flatnonzero(((value & ~self.literals) == 0).all(axis=1))

    def inside(self, value):
        """Literals that are 0 wherever value is."""
        return numpy.flatnonzero(((self.literals & ~value) == 0).all(axis=1))


def find(value, divisors, limit=192):
    """(function, literals) with the function over pins A, B, C, or None. Two-input forms come first."""
    if divisors.count == 0:
        return None
    literals = divisors.literals
    above = divisors.covering(value)[:limit]
    below = divisors.inside(value)[:limit]

    for first in above:
        pairs = ((literals[first] & literals[above]) == value).all(axis=1)
        for second in above[pairs]:
            if second != first:
                return "A * B", [first, second]
    for first in below:
        pairs = ((literals[first] | literals[below]) == value).all(axis=1)
        for second in below[pairs]:
            if second != first:
                return "A + B", [first, second]
    for first in range(len(literals)):
        second = divisors.index.get((value ^ literals[first]).tobytes())
        if second is not None and second % divisors.count != first % divisors.count:
            return "A ^ B", [first, second]

    # (A * B) + C: C lies inside the value, and A and B both cover what C leaves
    for third in below[:64]:
        rest = value & ~literals[third]
        if not rest.any():
            continue
        candidates = divisors.covering(rest)[:limit]
        for first in candidates:
            pairs = ((literals[first] & literals[candidates] & ~value) == 0).all(axis=1)
            for second in candidates[pairs]:
                if second != first:
                    return "(A * B) + C", [first, second, third]

    # (A + B) * C: C covers the value, and A and B stay off what C adds
    for third in above[:64]:
        extra = literals[third] & ~value
        if not extra.any():
            continue
        candidates = divisors.inside(~extra)[:limit]
        for first in candidates:
            pairs = (((literals[first] | literals[candidates]) & value) == value).all(axis=1)
            for second in candidates[pairs]:
                if second != first:
                    return "(A + B) * C", [first, second, third]
    return None
