import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("estimate")
parser.add_argument("extracted")
args = parser.parse_args()


def read(path):
    slews = {}
    with open(path) as file:
        for line in file:
            pin, slew = line.split()
            slews[pin] = float(slew)
    return slews


estimate = read(args.estimate)
extracted = read(args.extracted)
if not extracted:
    sys.exit(f"slew_gap: no pin in {args.extracted}")
ratios = sorted((extracted[pin] / estimate[pin], pin) for pin in extracted if pin in estimate)
if not ratios:
    sys.exit("slew_gap: no pin near the limit in both files")
mean = sum(ratio for ratio, _ in ratios) / len(ratios)
worst, pin = ratios[-1]
print(f"slew gap: {len(extracted)} pins near the limit after extraction, {len(ratios)} also in the estimate, "
      f"extracted over estimate mean {mean:.3f}, worst {worst:.3f} at {pin} "
      f"({estimate[pin]:.1f} to {extracted[pin]:.1f} ps)")
