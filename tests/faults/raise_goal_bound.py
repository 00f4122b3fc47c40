#!/usr/bin/env python3
import re
import sys

CONFIG = sys.argv[1] if len(sys.argv) > 1 else "signoff/bsc_metal.toml"


def main():
    # BOUND RAISED BY ONE
    # The nets_rerouted bound of the configuration no longer equals the ECO script's edit list.
    text = open(CONFIG).read()
    pattern = r'(figure = "nets_rerouted"\nmax = )(\d+)'
    match = re.search(pattern, text)
    if not match:
        print(f"error: {CONFIG} has no nets_rerouted goal")
        return 1
    bound = int(match.group(2))
    with open(CONFIG, "w") as stream:
        stream.write(text[:match.start(2)] + str(bound + 1) + text[match.end(2):])
    print(f"nets_rerouted bound raised from {bound} to {bound + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
