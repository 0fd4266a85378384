# Sent and discard counts of the Ethernet and spacecraft-computer ports at a reset

After the board link's counts at a down were mended (`runs/link_down_counts.md`), the other port types were read for
the same pattern, a sent event raised before the last byte has left and an output that can stop after it, and for a
lost packet counted twice or not at all. Each defect below has a bench case that failed before its mend.

## Ethernet transmitter

The sent event comes when the frame stage loads the last FCS byte, and that byte reaches the output register a cycle
later. The output stage sends one TX_ER byte when rst_eth comes during a frame. A reset in the cycle after the sent
event therefore followed the counted frame's last FCS byte with TX_ER, and the far end dropped it. Disable and core
resets cannot cut a frame after its last word. The output stage now marks its last byte and ends such a frame
normally; a reset before the sent event still cuts the frame and counts nothing.

The Ethernet bench asserts rst_eth at 16 points 1 to 31 ns after the third-last byte is taken and requires cause 1 to
equal the frames that left whole:

| Tree | Frames cut | Counted as sent although cut |
|---|---|---|
| a059736 with the test (d5e0084) | 8 of 16 | 4 |
| mended (941b676) | 4 of 16 | 0 |

## Spacecraft-computer ports

Three defects, all in `sc_port`:

- The sent event came when the UART took the last CRC byte, ten bit times before its stop bit ended, and a control
  reset forces the line high at once. The port now counts the frame when that stop bit has left. The port bench's
  fourth phase cuts the line with a control reset just after the last byte's start bit: one frame counted as sent
  before, none after (102 checks pass at 941b676).
- A frame that a core reset cuts on the line is counted as an egress discard (Specification, Spacecraft-computer
  ports, Egress), but the event crossing dropped it because it reached the core inside that reset, so it was counted nowhere.
  The crossings' core end now has no reset, as the Ethernet ports' already had, and the interface document's row on
  domain resets says so.
- A packet that ends in an abort from its source, counted there as a transfer cut, was also counted as an egress
  discard of the port. The control port did the same for a telecommand. Both now count only buffer drops for lack of
  room.

The control unit bench (`test_uart_cut`, `test_egress_abort`) failed with three errors at f174c2a and passes with
7,120 checks at 941b676; every planted fault of both benches is still caught.

## Not changed

The control port's cause 3 (housekeeping sent) is raised with the commit into its ingress buffer. Causes 17 to 19 of
an Ethernet egress are raised before any frame starts. The sent crossing of an Ethernet port and its transmitter take
their resets from two reset copies, so a reset that lands within their skew of the sent event could lose the count of
a whole frame; this was found by reading and not simulated.
