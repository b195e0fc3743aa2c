# Run flow-5: gcells over capacity after each negotiation round of the global
# route (the cong-N.rpt files of cong.tcl), with the share at zero capacity
# and, for round 2, where they lie: overflow.py FOLDER
import collections, glob, re, sys
macros = [(50.14, 1122.96, 733.24, 1539.5), (50.14, 1600, 733.24, 2016.54), (50.14, 2082.06, 733.24, 2498.6),
          (50.14, 2559.1, 733.24, 2975.64), (1307.78, 1122.96, 1990.88, 1539.5), (1307.78, 1600, 1990.88, 2016.54),
          (1307.78, 2082.06, 1990.88, 2498.6), (1307.78, 2559.1, 1990.88, 2975.64)]
def where(x, y):
    for i, (a, b, c, d) in enumerate(macros):
        if a <= x <= c and b <= y <= d:
            return 'over bank %d' % i
    if x < 50.14: return 'west edge strip'
    if x > 1990.88: return 'east edge strip'
    if y > 1122.96 and (x < 733.24 or x > 1307.78): return 'between banks'
    if 733.24 < x < 1307.78 and y > 1122.96: return 'central channel'
    return 'logic band south'
pattern = re.compile(r'violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n'
                     r'\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
files = sorted(glob.glob(sys.argv[1] + '/cong-*.rpt'), key=lambda f: int(re.search(r'-(\d+)\.rpt', f).group(1)))
if not files:
    sys.exit('overflow: no cong-N.rpt files')
print('round  gcells  at-zero-capacity  overflow  overflow-at-zero-capacity')
for f in files:
    records = pattern.findall(open(f).read())
    print('%5s  %6d  %16d  %8d  %25d' % (re.search(r'-(\d+)\.rpt', f).group(1), len(records),
          sum(r[1] == '0' for r in records), sum(int(r[3]) for r in records),
          sum(int(r[3]) for r in records if r[1] == '0')))
records = pattern.findall(open(files[0]).read())
regions = collections.Counter()
for r in records:
    x = (float(r[4]) + float(r[6])) / 2; y = (float(r[5]) + float(r[7])) / 2
    regions[(r[0], where(x, y), 'zero capacity' if r[1] == '0' else 'capacity > 0')] += int(r[3])
print('\noverflow of round %s by place' % re.search(r'-(\d+)\.rpt', files[0]).group(1))
for k, v in sorted(regions.items(), key=lambda t: -t[1]):
    print('%6d  %s' % (v, ', '.join(k)))
