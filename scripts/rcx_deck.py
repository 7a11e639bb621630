"""The extraction rules' tables, read at run time from the rules file that the flow and sign-off name.

Each table is one layer in one context (OVER n, UNDER n, OVER n UNDER m, DIAGUNDER n) for one wire width, with rows of
distance to the neighbour (um), coupling to it and ground capacitance (pF per um of run, per side, as the extractor
counts them) and resistance. Only density model 0 is read; a rules file with more models stops the reader.
"""
import bisect
import re
from dataclasses import dataclass, field

LAYER_NAMES = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1", 7: "TopMetal2"}


@dataclass
class Table:
    layer: str
    context: str
    width: float
    rows: list = field(default_factory=list)   # (distance, coupling, ground), by distance

    def at(self, distance):
        """Coupling and ground per um at a distance, linear between rows; below the first row the first, above the
        last row the last."""
        distances = [row[0] for row in self.rows]
        if distance <= distances[0]:
            return self.rows[0][1:]
        if distance >= distances[-1]:
            return self.rows[-1][1:]
        k = bisect.bisect_right(distances, distance)
        (d0, c0, g0), (d1, c1, g1) = self.rows[k - 1], self.rows[k]
        t = (distance - d0) / (d1 - d0)
        return c0 + t * (c1 - c0), g0 + t * (g1 - g0)


def read_deck(path):
    """Tables of the OVER, UNDER and OVERUNDER contexts of every layer, by layer name."""
    tables = {}
    models = 0
    current = None
    with open(path) as rules:
        for line in rules:
            words = line.split()
            if not words:
                continue
            if words[0] == "DensityModel":
                models += 1
                if models > 1:
                    raise SystemExit(f"rcx deck: {path} holds more than one density model")
            match = re.fullmatch(r"Metal (\d+) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+|DIAGUNDER \d+|RESOVER \d+)", line.strip())
            if match:
                current = (int(match[1]), match[2])
                continue
            if words[0] == "DIST":
                width = float(words[4])
                level, context = current
                kind = context.split()[0]
                table = Table(LAYER_NAMES[level], context, width)
                if kind in ("OVER", "UNDER"):
                    tables.setdefault(table.layer, []).append(table)
                current = (level, context, table if kind in ("OVER", "UNDER") else None)
                continue
            if words[0] == "END":
                if current and len(current) == 3 and current[2] is not None and not current[2].rows:
                    tables[current[2].layer].remove(current[2])
                current = None
                continue
            if current and len(current) == 3 and current[2] is not None:
                if len(words) != 4:
                    raise SystemExit(f"rcx deck: {path}: unparsed row {line.strip()!r}")
                distance, coupling, ground, _ = (float(word) for word in words)
                current[2].rows.append((distance, coupling, ground))
    if models != 1 or not tables:
        raise SystemExit(f"rcx deck: {path} holds no density model or no table")
    for layer_tables in tables.values():
        for table in layer_tables:
            table.rows.sort()
    return tables
