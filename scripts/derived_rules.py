import re
import sys

# RULES WITH COUPLING AT EVERY DISTANCE
# For the comparison in runs/crosstalk-2.rst only. In every OVER, UNDER and OVERUNDER table the ground beyond the
# first row's is moved into coupling, as scripts/coupling_bound.py estimates it, and a row just past the last keeps the
# old ground for a side with no neighbour. The extractor then places the coupling by the wire's own context.
src, dst = sys.argv[1:3]
out = []
tables = 0
lines = open(src).read().split("\n")
k = 0
while k < len(lines):
    line = lines[k]
    out.append(line)
    m = re.match(r"^Metal (\d+) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+)$", line.strip())
    if m and k + 1 < len(lines) and lines[k + 1].startswith("DIST count"):
        words = lines[k + 1].split()
        n = int(words[2])
        if n == 0:
            k += 1
            continue
        rows = [list(map(float, lines[k + 2 + i].split())) for i in range(n)]
        first_cc, first_g = rows[0][1], rows[0][2]
        floor = first_g if first_cc > 0 else 0.0
        new = []
        for d, cc, g, r in rows:
            add = max(0.0, g - floor)
            new.append((d, cc + add, g - add, r))
        far = rows[-1]
        new.append((far[0] * 1.001 + 0.001, 0.0, far[2], far[3]))
        out.append(f"DIST count {len(new)} width {words[4]}")
        out += [f"{d:g} {cc:g} {g:g} {r:g}" for d, cc, g, r in new]
        tables += 1
        k += 2 + n
        continue
    k += 1
if tables == 0:
    raise SystemExit(f"derived rules: {src} holds no OVER or UNDER table")
with open(dst, "w") as rules:
    rules.write("\n".join(out))
