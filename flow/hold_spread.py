# -----------------------------------------------------------------------------
# hold_spread.py  Hold slack spread of the first sample stage
# -----------------------------------------------------------------------------
import sys

if len(sys.argv) < 2:
    sys.exit('usage: hold_spread.py STA_TSV...')

for path in sys.argv[1:]:
    slacks = {}
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        if len(words) > 5 and words[0] == 'slack' and words[1] == 'min' \
                and words[5].startswith('u_sample.mid_') and words[5].endswith('/D'):
            slacks[words[5]] = min(float(words[4]), slacks.get(words[5], 1e9))
    if not slacks:
        sys.exit(f'hold_spread: FAIL, no first sample-stage end in {path}')

    values = sorted(slacks.values())
    count = len(values)

    def quantile(share):
        at = share * (count - 1)
        low = int(at)
        high = min(low + 1, count - 1)
        return values[low] + (values[high] - values[low]) * (at - low)

    worst = min(slacks, key=slacks.get)
    print(f'{path}: ends {count}, min {values[0]:.4f} ({worst}), p5 {quantile(0.05):.4f}, '
          f'median {quantile(0.5):.4f}, under 0.1 {sum(value < 0.1 for value in values)}')
