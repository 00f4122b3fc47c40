# deliberate test bug: the egress output register loads the next word whatever egr_ready says, so a
# word held for the receiver is overwritten. make egress-test must fail on it.
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
held = "out_word <= egr_ready ? next_word : hold_word;"
if text.count(held) != 1:
    sys.exit(f"{path}: no held output word")
with open(path, "w") as stream:
    stream.write(text.replace(held, "out_word <= next_word;"))
print(f"{path}: output word reloads while egr_ready is low")
