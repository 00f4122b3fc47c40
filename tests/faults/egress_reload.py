# deliberate test bug: the egress output moves on to the next word whatever egr_ready says, so a word
# held for the receiver is overwritten. In release 1.2's egress the output register reloads; in the
# grade's the read pointer advances. make egress-test must fail on either.
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
forms = [
    ("out_word <= egr_ready ? next_word : hold_word;", "out_word <= next_word;"),
    ("read_pointer <= read_pointer ^ {COPIES{out_valid & egr_ready}};", "read_pointer <= read_pointer ^ {COPIES{out_valid}};"),
]
found = [(held, damaged) for held, damaged in forms if text.count(held) == 1]
if len(found) != 1:
    sys.exit(f"{path}: no held output word")
with open(path, "w") as stream:
    stream.write(text.replace(*found[0]))
print(f"{path}: output word moves on while egr_ready is low")
