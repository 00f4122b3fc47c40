# deliberate test bug: the core reset drops the register handshake's acknowledge level, as release 2.1
# did, so an acknowledge already on its way to the configuration side is cut short and the read data
# behind it can be reloaded. make reg-reset-test must fail.
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
held = "      access_state <= ack_kept ? ACCESS_ACK : ACCESS_IDLE;\n      ack_level <= ack_kept;\n"
damaged = "      access_state <= ACCESS_IDLE;\n      ack_level <= 1'b0;\n"
if text.count(held) != 1:
    sys.exit(f"{path}: no acknowledge kept through the core reset")
with open(path, "w") as stream:
    stream.write(text.replace(held, damaged))
print(f"{path}: the core reset drops the acknowledge level")
