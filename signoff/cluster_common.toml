# Modes, macros, scan, crossings, exceptions and supply bumps of the cluster, shared by
# the sign-off of release 1.3 and that of the ECO revision

[[mode]]
name = "func"
sdc = ["flow/sdc/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cluster_shift.sdc"]

# The kit's register file model has other pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer"

# Four-phase handshake of the APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.request_q", "u_apb_target.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase handshake"

# Held request and response words of the APB crossing
[[crossing]]
scheme = "qualified"
from = ["u_apb_port.held_write_q", "u_apb_port.held_address_q", "u_apb_port.held_write_data_q", "u_apb_target.error_q", "u_apb_target.read_data_q"]
reason = "held stable from before the request rises until the acknowledge falls"

# The APB slave captures a transfer in its setup phase and is never ready earlier than the access phase
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes the transfer from psel alone and raises pready no earlier than the access phase, so penable adds nothing"

# Word-addressed registers
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"

# Write-data bits in no register
[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 31:24 and 15:13 of a written word fall in no field of any router or top register, so the APB port captures only the other 21 bits"

# Supply bumps: each rail on a 40 um grid, VSS offset by half a pitch in x and y,
# fed at four points along every M9 strap of its rail under the 16 um pad
[power]
sources.VDD = [
  ["M9", 9.68, 9], ["M9", 9.68, 13], ["M9", 9.68, 17], ["M9", 9.68, 21],
  ["M9", 52.88, 9], ["M9", 52.88, 13], ["M9", 52.88, 17], ["M9", 52.88, 21],
  ["M9", 85.28, 9], ["M9", 85.28, 13], ["M9", 85.28, 17], ["M9", 85.28, 21], ["M9", 96.08, 9], ["M9", 96.08, 13], ["M9", 96.08, 17], ["M9", 96.08, 21],
  ["M9", 128.48, 9], ["M9", 128.48, 13], ["M9", 128.48, 17], ["M9", 128.48, 21], ["M9", 139.28, 9], ["M9", 139.28, 13], ["M9", 139.28, 17], ["M9", 139.28, 21],
  ["M9", 171.68, 9], ["M9", 171.68, 13], ["M9", 171.68, 17], ["M9", 171.68, 21],
  ["M9", 204.08, 9], ["M9", 204.08, 13], ["M9", 204.08, 17], ["M9", 204.08, 21], ["M9", 214.88, 9], ["M9", 214.88, 13], ["M9", 214.88, 17], ["M9", 214.88, 21],
  ["M9", 247.28, 9], ["M9", 247.28, 13], ["M9", 247.28, 17], ["M9", 247.28, 21], ["M9", 258.08, 9], ["M9", 258.08, 13], ["M9", 258.08, 17], ["M9", 258.08, 21],
  ["M9", 290.48, 9], ["M9", 290.48, 13], ["M9", 290.48, 17], ["M9", 290.48, 21],
  ["M9", 333.68, 9], ["M9", 333.68, 13], ["M9", 333.68, 17], ["M9", 333.68, 21],
  ["M9", 366.08, 9], ["M9", 366.08, 13], ["M9", 366.08, 17], ["M9", 366.08, 21], ["M9", 376.88, 9], ["M9", 376.88, 13], ["M9", 376.88, 17], ["M9", 376.88, 21],
  ["M9", 409.28, 9], ["M9", 409.28, 13], ["M9", 409.28, 17], ["M9", 409.28, 21],
  ["M9", 31.28, 29], ["M9", 31.28, 33], ["M9", 31.28, 37], ["M9", 31.28, 41],
  ["M9", 74.48, 29], ["M9", 74.48, 33], ["M9", 74.48, 37], ["M9", 74.48, 41],
  ["M9", 106.88, 29], ["M9", 106.88, 33], ["M9", 106.88, 37], ["M9", 106.88, 41], ["M9", 117.68, 29], ["M9", 117.68, 33], ["M9", 117.68, 37], ["M9", 117.68, 41],
  ["M9", 150.08, 29], ["M9", 150.08, 33], ["M9", 150.08, 37], ["M9", 150.08, 41],
  ["M9", 193.28, 29], ["M9", 193.28, 33], ["M9", 193.28, 37], ["M9", 193.28, 41],
  ["M9", 225.68, 29], ["M9", 225.68, 33], ["M9", 225.68, 37], ["M9", 225.68, 41], ["M9", 236.48, 29], ["M9", 236.48, 33], ["M9", 236.48, 37], ["M9", 236.48, 41],
  ["M9", 268.88, 29], ["M9", 268.88, 33], ["M9", 268.88, 37], ["M9", 268.88, 41], ["M9", 279.68, 29], ["M9", 279.68, 33], ["M9", 279.68, 37], ["M9", 279.68, 41],
  ["M9", 312.08, 29], ["M9", 312.08, 33], ["M9", 312.08, 37], ["M9", 312.08, 41],
  ["M9", 344.48, 29], ["M9", 344.48, 33], ["M9", 344.48, 37], ["M9", 344.48, 41], ["M9", 355.28, 29], ["M9", 355.28, 33], ["M9", 355.28, 37], ["M9", 355.28, 41],
  ["M9", 387.68, 29], ["M9", 387.68, 33], ["M9", 387.68, 37], ["M9", 387.68, 41], ["M9", 398.48, 29], ["M9", 398.48, 33], ["M9", 398.48, 37], ["M9", 398.48, 41],
  ["M9", 9.68, 49], ["M9", 9.68, 53], ["M9", 9.68, 57], ["M9", 9.68, 61],
  ["M9", 52.88, 49], ["M9", 52.88, 53], ["M9", 52.88, 57], ["M9", 52.88, 61],
  ["M9", 85.28, 49], ["M9", 85.28, 53], ["M9", 85.28, 57], ["M9", 85.28, 61], ["M9", 96.08, 49], ["M9", 96.08, 53], ["M9", 96.08, 57], ["M9", 96.08, 61],
  ["M9", 128.48, 49], ["M9", 128.48, 53], ["M9", 128.48, 57], ["M9", 128.48, 61], ["M9", 139.28, 49], ["M9", 139.28, 53], ["M9", 139.28, 57], ["M9", 139.28, 61],
  ["M9", 171.68, 49], ["M9", 171.68, 53], ["M9", 171.68, 57], ["M9", 171.68, 61],
  ["M9", 204.08, 49], ["M9", 204.08, 53], ["M9", 204.08, 57], ["M9", 204.08, 61], ["M9", 214.88, 49], ["M9", 214.88, 53], ["M9", 214.88, 57], ["M9", 214.88, 61],
  ["M9", 247.28, 49], ["M9", 247.28, 53], ["M9", 247.28, 57], ["M9", 247.28, 61], ["M9", 258.08, 49], ["M9", 258.08, 53], ["M9", 258.08, 57], ["M9", 258.08, 61],
  ["M9", 290.48, 49], ["M9", 290.48, 53], ["M9", 290.48, 57], ["M9", 290.48, 61],
  ["M9", 333.68, 49], ["M9", 333.68, 53], ["M9", 333.68, 57], ["M9", 333.68, 61],
  ["M9", 366.08, 49], ["M9", 366.08, 53], ["M9", 366.08, 57], ["M9", 366.08, 61], ["M9", 376.88, 49], ["M9", 376.88, 53], ["M9", 376.88, 57], ["M9", 376.88, 61],
  ["M9", 409.28, 49], ["M9", 409.28, 53], ["M9", 409.28, 57], ["M9", 409.28, 61],
  ["M9", 31.28, 69], ["M9", 31.28, 73], ["M9", 31.28, 77], ["M9", 31.28, 81],
  ["M9", 74.48, 69], ["M9", 74.48, 73], ["M9", 74.48, 77], ["M9", 74.48, 81],
  ["M9", 106.88, 69], ["M9", 106.88, 73], ["M9", 106.88, 77], ["M9", 106.88, 81], ["M9", 117.68, 69], ["M9", 117.68, 73], ["M9", 117.68, 77], ["M9", 117.68, 81],
  ["M9", 150.08, 69], ["M9", 150.08, 73], ["M9", 150.08, 77], ["M9", 150.08, 81],
  ["M9", 193.28, 69], ["M9", 193.28, 73], ["M9", 193.28, 77], ["M9", 193.28, 81],
  ["M9", 225.68, 69], ["M9", 225.68, 73], ["M9", 225.68, 77], ["M9", 225.68, 81], ["M9", 236.48, 69], ["M9", 236.48, 73], ["M9", 236.48, 77], ["M9", 236.48, 81],
  ["M9", 268.88, 69], ["M9", 268.88, 73], ["M9", 268.88, 77], ["M9", 268.88, 81], ["M9", 279.68, 69], ["M9", 279.68, 73], ["M9", 279.68, 77], ["M9", 279.68, 81],
  ["M9", 312.08, 69], ["M9", 312.08, 73], ["M9", 312.08, 77], ["M9", 312.08, 81],
  ["M9", 344.48, 69], ["M9", 344.48, 73], ["M9", 344.48, 77], ["M9", 344.48, 81], ["M9", 355.28, 69], ["M9", 355.28, 73], ["M9", 355.28, 77], ["M9", 355.28, 81],
  ["M9", 387.68, 69], ["M9", 387.68, 73], ["M9", 387.68, 77], ["M9", 387.68, 81], ["M9", 398.48, 69], ["M9", 398.48, 73], ["M9", 398.48, 77], ["M9", 398.48, 81],
  ["M9", 9.68, 89], ["M9", 9.68, 93], ["M9", 9.68, 97], ["M9", 9.68, 101],
  ["M9", 52.88, 89], ["M9", 52.88, 93], ["M9", 52.88, 97], ["M9", 52.88, 101],
  ["M9", 85.28, 89], ["M9", 85.28, 93], ["M9", 85.28, 97], ["M9", 85.28, 101], ["M9", 96.08, 89], ["M9", 96.08, 93], ["M9", 96.08, 97], ["M9", 96.08, 101],
  ["M9", 128.48, 89], ["M9", 128.48, 93], ["M9", 128.48, 97], ["M9", 128.48, 101], ["M9", 139.28, 89], ["M9", 139.28, 93], ["M9", 139.28, 97], ["M9", 139.28, 101],
  ["M9", 171.68, 89], ["M9", 171.68, 93], ["M9", 171.68, 97], ["M9", 171.68, 101],
  ["M9", 204.08, 89], ["M9", 204.08, 93], ["M9", 204.08, 97], ["M9", 204.08, 101], ["M9", 214.88, 89], ["M9", 214.88, 93], ["M9", 214.88, 97], ["M9", 214.88, 101],
  ["M9", 247.28, 89], ["M9", 247.28, 93], ["M9", 247.28, 97], ["M9", 247.28, 101], ["M9", 258.08, 89], ["M9", 258.08, 93], ["M9", 258.08, 97], ["M9", 258.08, 101],
  ["M9", 290.48, 89], ["M9", 290.48, 93], ["M9", 290.48, 97], ["M9", 290.48, 101],
  ["M9", 333.68, 89], ["M9", 333.68, 93], ["M9", 333.68, 97], ["M9", 333.68, 101],
  ["M9", 366.08, 89], ["M9", 366.08, 93], ["M9", 366.08, 97], ["M9", 366.08, 101], ["M9", 376.88, 89], ["M9", 376.88, 93], ["M9", 376.88, 97], ["M9", 376.88, 101],
  ["M9", 409.28, 89], ["M9", 409.28, 93], ["M9", 409.28, 97], ["M9", 409.28, 101],
  ["M9", 31.28, 109], ["M9", 31.28, 113], ["M9", 31.28, 117], ["M9", 31.28, 121],
  ["M9", 74.48, 109], ["M9", 74.48, 113], ["M9", 74.48, 117], ["M9", 74.48, 121],
  ["M9", 106.88, 109], ["M9", 106.88, 113], ["M9", 106.88, 117], ["M9", 106.88, 121], ["M9", 117.68, 109], ["M9", 117.68, 113], ["M9", 117.68, 117], ["M9", 117.68, 121],
  ["M9", 150.08, 109], ["M9", 150.08, 113], ["M9", 150.08, 117], ["M9", 150.08, 121],
  ["M9", 193.28, 109], ["M9", 193.28, 113], ["M9", 193.28, 117], ["M9", 193.28, 121],
  ["M9", 225.68, 109], ["M9", 225.68, 113], ["M9", 225.68, 117], ["M9", 225.68, 121], ["M9", 236.48, 109], ["M9", 236.48, 113], ["M9", 236.48, 117], ["M9", 236.48, 121],
  ["M9", 268.88, 109], ["M9", 268.88, 113], ["M9", 268.88, 117], ["M9", 268.88, 121], ["M9", 279.68, 109], ["M9", 279.68, 113], ["M9", 279.68, 117], ["M9", 279.68, 121],
  ["M9", 312.08, 109], ["M9", 312.08, 113], ["M9", 312.08, 117], ["M9", 312.08, 121],
  ["M9", 344.48, 109], ["M9", 344.48, 113], ["M9", 344.48, 117], ["M9", 344.48, 121], ["M9", 355.28, 109], ["M9", 355.28, 113], ["M9", 355.28, 117], ["M9", 355.28, 121],
  ["M9", 387.68, 109], ["M9", 387.68, 113], ["M9", 387.68, 117], ["M9", 387.68, 121], ["M9", 398.48, 109], ["M9", 398.48, 113], ["M9", 398.48, 117], ["M9", 398.48, 121],
  ["M9", 9.68, 129], ["M9", 9.68, 133], ["M9", 9.68, 137], ["M9", 9.68, 141],
  ["M9", 52.88, 129], ["M9", 52.88, 133], ["M9", 52.88, 137], ["M9", 52.88, 141],
  ["M9", 85.28, 129], ["M9", 85.28, 133], ["M9", 85.28, 137], ["M9", 85.28, 141], ["M9", 96.08, 129], ["M9", 96.08, 133], ["M9", 96.08, 137], ["M9", 96.08, 141],
  ["M9", 128.48, 129], ["M9", 128.48, 133], ["M9", 128.48, 137], ["M9", 128.48, 141], ["M9", 139.28, 129], ["M9", 139.28, 133], ["M9", 139.28, 137], ["M9", 139.28, 141],
  ["M9", 171.68, 129], ["M9", 171.68, 133], ["M9", 171.68, 137], ["M9", 171.68, 141],
  ["M9", 204.08, 129], ["M9", 204.08, 133], ["M9", 204.08, 137], ["M9", 204.08, 141], ["M9", 214.88, 129], ["M9", 214.88, 133], ["M9", 214.88, 137], ["M9", 214.88, 141],
  ["M9", 247.28, 129], ["M9", 247.28, 133], ["M9", 247.28, 137], ["M9", 247.28, 141], ["M9", 258.08, 129], ["M9", 258.08, 133], ["M9", 258.08, 137], ["M9", 258.08, 141],
  ["M9", 290.48, 129], ["M9", 290.48, 133], ["M9", 290.48, 137], ["M9", 290.48, 141],
  ["M9", 333.68, 129], ["M9", 333.68, 133], ["M9", 333.68, 137], ["M9", 333.68, 141],
  ["M9", 366.08, 129], ["M9", 366.08, 133], ["M9", 366.08, 137], ["M9", 366.08, 141], ["M9", 376.88, 129], ["M9", 376.88, 133], ["M9", 376.88, 137], ["M9", 376.88, 141],
  ["M9", 409.28, 129], ["M9", 409.28, 133], ["M9", 409.28, 137], ["M9", 409.28, 141],
  ["M9", 31.28, 149], ["M9", 31.28, 153], ["M9", 31.28, 157], ["M9", 31.28, 161],
  ["M9", 74.48, 149], ["M9", 74.48, 153], ["M9", 74.48, 157], ["M9", 74.48, 161],
  ["M9", 106.88, 149], ["M9", 106.88, 153], ["M9", 106.88, 157], ["M9", 106.88, 161], ["M9", 117.68, 149], ["M9", 117.68, 153], ["M9", 117.68, 157], ["M9", 117.68, 161],
  ["M9", 150.08, 149], ["M9", 150.08, 153], ["M9", 150.08, 157], ["M9", 150.08, 161],
  ["M9", 193.28, 149], ["M9", 193.28, 153], ["M9", 193.28, 157], ["M9", 193.28, 161],
  ["M9", 225.68, 149], ["M9", 225.68, 153], ["M9", 225.68, 157], ["M9", 225.68, 161], ["M9", 236.48, 149], ["M9", 236.48, 153], ["M9", 236.48, 157], ["M9", 236.48, 161],
  ["M9", 268.88, 149], ["M9", 268.88, 153], ["M9", 268.88, 157], ["M9", 268.88, 161], ["M9", 279.68, 149], ["M9", 279.68, 153], ["M9", 279.68, 157], ["M9", 279.68, 161],
  ["M9", 312.08, 149], ["M9", 312.08, 153], ["M9", 312.08, 157], ["M9", 312.08, 161],
  ["M9", 344.48, 149], ["M9", 344.48, 153], ["M9", 344.48, 157], ["M9", 344.48, 161], ["M9", 355.28, 149], ["M9", 355.28, 153], ["M9", 355.28, 157], ["M9", 355.28, 161],
  ["M9", 387.68, 149], ["M9", 387.68, 153], ["M9", 387.68, 157], ["M9", 387.68, 161], ["M9", 398.48, 149], ["M9", 398.48, 153], ["M9", 398.48, 157], ["M9", 398.48, 161],
  ["M9", 9.68, 169], ["M9", 9.68, 173], ["M9", 9.68, 177], ["M9", 9.68, 181],
  ["M9", 52.88, 169], ["M9", 52.88, 173], ["M9", 52.88, 177], ["M9", 52.88, 181],
  ["M9", 85.28, 169], ["M9", 85.28, 173], ["M9", 85.28, 177], ["M9", 85.28, 181], ["M9", 96.08, 169], ["M9", 96.08, 173], ["M9", 96.08, 177], ["M9", 96.08, 181],
  ["M9", 128.48, 169], ["M9", 128.48, 173], ["M9", 128.48, 177], ["M9", 128.48, 181], ["M9", 139.28, 169], ["M9", 139.28, 173], ["M9", 139.28, 177], ["M9", 139.28, 181],
  ["M9", 171.68, 169], ["M9", 171.68, 173], ["M9", 171.68, 177], ["M9", 171.68, 181],
  ["M9", 204.08, 169], ["M9", 204.08, 173], ["M9", 204.08, 177], ["M9", 204.08, 181], ["M9", 214.88, 169], ["M9", 214.88, 173], ["M9", 214.88, 177], ["M9", 214.88, 181],
  ["M9", 247.28, 169], ["M9", 247.28, 173], ["M9", 247.28, 177], ["M9", 247.28, 181], ["M9", 258.08, 169], ["M9", 258.08, 173], ["M9", 258.08, 177], ["M9", 258.08, 181],
  ["M9", 290.48, 169], ["M9", 290.48, 173], ["M9", 290.48, 177], ["M9", 290.48, 181],
  ["M9", 333.68, 169], ["M9", 333.68, 173], ["M9", 333.68, 177], ["M9", 333.68, 181],
  ["M9", 366.08, 169], ["M9", 366.08, 173], ["M9", 366.08, 177], ["M9", 366.08, 181], ["M9", 376.88, 169], ["M9", 376.88, 173], ["M9", 376.88, 177], ["M9", 376.88, 181],
  ["M9", 409.28, 169], ["M9", 409.28, 173], ["M9", 409.28, 177], ["M9", 409.28, 181],
  ["M9", 31.28, 189], ["M9", 31.28, 193], ["M9", 31.28, 197], ["M9", 31.28, 201],
  ["M9", 74.48, 189], ["M9", 74.48, 193], ["M9", 74.48, 197], ["M9", 74.48, 201],
  ["M9", 106.88, 189], ["M9", 106.88, 193], ["M9", 106.88, 197], ["M9", 106.88, 201], ["M9", 117.68, 189], ["M9", 117.68, 193], ["M9", 117.68, 197], ["M9", 117.68, 201],
  ["M9", 150.08, 189], ["M9", 150.08, 193], ["M9", 150.08, 197], ["M9", 150.08, 201],
  ["M9", 193.28, 189], ["M9", 193.28, 193], ["M9", 193.28, 197], ["M9", 193.28, 201],
  ["M9", 225.68, 189], ["M9", 225.68, 193], ["M9", 225.68, 197], ["M9", 225.68, 201], ["M9", 236.48, 189], ["M9", 236.48, 193], ["M9", 236.48, 197], ["M9", 236.48, 201],
  ["M9", 268.88, 189], ["M9", 268.88, 193], ["M9", 268.88, 197], ["M9", 268.88, 201], ["M9", 279.68, 189], ["M9", 279.68, 193], ["M9", 279.68, 197], ["M9", 279.68, 201],
  ["M9", 312.08, 189], ["M9", 312.08, 193], ["M9", 312.08, 197], ["M9", 312.08, 201],
  ["M9", 344.48, 189], ["M9", 344.48, 193], ["M9", 344.48, 197], ["M9", 344.48, 201], ["M9", 355.28, 189], ["M9", 355.28, 193], ["M9", 355.28, 197], ["M9", 355.28, 201],
  ["M9", 387.68, 189], ["M9", 387.68, 193], ["M9", 387.68, 197], ["M9", 387.68, 201], ["M9", 398.48, 189], ["M9", 398.48, 193], ["M9", 398.48, 197], ["M9", 398.48, 201],
]
sources.VSS = [
  ["M9", 28.08, 9], ["M9", 28.08, 13], ["M9", 28.08, 17], ["M9", 28.08, 21], ["M9", 38.88, 9], ["M9", 38.88, 13], ["M9", 38.88, 17], ["M9", 38.88, 21],
  ["M9", 71.28, 9], ["M9", 71.28, 13], ["M9", 71.28, 17], ["M9", 71.28, 21],
  ["M9", 114.48, 9], ["M9", 114.48, 13], ["M9", 114.48, 17], ["M9", 114.48, 21],
  ["M9", 146.88, 9], ["M9", 146.88, 13], ["M9", 146.88, 17], ["M9", 146.88, 21], ["M9", 157.68, 9], ["M9", 157.68, 13], ["M9", 157.68, 17], ["M9", 157.68, 21],
  ["M9", 190.08, 9], ["M9", 190.08, 13], ["M9", 190.08, 17], ["M9", 190.08, 21],
  ["M9", 233.28, 9], ["M9", 233.28, 13], ["M9", 233.28, 17], ["M9", 233.28, 21],
  ["M9", 265.68, 9], ["M9", 265.68, 13], ["M9", 265.68, 17], ["M9", 265.68, 21], ["M9", 276.48, 9], ["M9", 276.48, 13], ["M9", 276.48, 17], ["M9", 276.48, 21],
  ["M9", 308.88, 9], ["M9", 308.88, 13], ["M9", 308.88, 17], ["M9", 308.88, 21], ["M9", 319.68, 9], ["M9", 319.68, 13], ["M9", 319.68, 17], ["M9", 319.68, 21],
  ["M9", 352.08, 9], ["M9", 352.08, 13], ["M9", 352.08, 17], ["M9", 352.08, 21],
  ["M9", 384.48, 9], ["M9", 384.48, 13], ["M9", 384.48, 17], ["M9", 384.48, 21], ["M9", 395.28, 9], ["M9", 395.28, 13], ["M9", 395.28, 17], ["M9", 395.28, 21],
  ["M9", 6.48, 29], ["M9", 6.48, 33], ["M9", 6.48, 37], ["M9", 6.48, 41], ["M9", 17.28, 29], ["M9", 17.28, 33], ["M9", 17.28, 37], ["M9", 17.28, 41],
  ["M9", 49.68, 29], ["M9", 49.68, 33], ["M9", 49.68, 37], ["M9", 49.68, 41],
  ["M9", 92.88, 29], ["M9", 92.88, 33], ["M9", 92.88, 37], ["M9", 92.88, 41],
  ["M9", 125.28, 29], ["M9", 125.28, 33], ["M9", 125.28, 37], ["M9", 125.28, 41], ["M9", 136.08, 29], ["M9", 136.08, 33], ["M9", 136.08, 37], ["M9", 136.08, 41],
  ["M9", 168.48, 29], ["M9", 168.48, 33], ["M9", 168.48, 37], ["M9", 168.48, 41], ["M9", 179.28, 29], ["M9", 179.28, 33], ["M9", 179.28, 37], ["M9", 179.28, 41],
  ["M9", 211.68, 29], ["M9", 211.68, 33], ["M9", 211.68, 37], ["M9", 211.68, 41],
  ["M9", 244.08, 29], ["M9", 244.08, 33], ["M9", 244.08, 37], ["M9", 244.08, 41], ["M9", 254.88, 29], ["M9", 254.88, 33], ["M9", 254.88, 37], ["M9", 254.88, 41],
  ["M9", 287.28, 29], ["M9", 287.28, 33], ["M9", 287.28, 37], ["M9", 287.28, 41], ["M9", 298.08, 29], ["M9", 298.08, 33], ["M9", 298.08, 37], ["M9", 298.08, 41],
  ["M9", 330.48, 29], ["M9", 330.48, 33], ["M9", 330.48, 37], ["M9", 330.48, 41],
  ["M9", 373.68, 29], ["M9", 373.68, 33], ["M9", 373.68, 37], ["M9", 373.68, 41],
  ["M9", 406.08, 29], ["M9", 406.08, 33], ["M9", 406.08, 37], ["M9", 406.08, 41], ["M9", 416.88, 29], ["M9", 416.88, 33], ["M9", 416.88, 37], ["M9", 416.88, 41],
  ["M9", 28.08, 49], ["M9", 28.08, 53], ["M9", 28.08, 57], ["M9", 28.08, 61], ["M9", 38.88, 49], ["M9", 38.88, 53], ["M9", 38.88, 57], ["M9", 38.88, 61],
  ["M9", 71.28, 49], ["M9", 71.28, 53], ["M9", 71.28, 57], ["M9", 71.28, 61],
  ["M9", 114.48, 49], ["M9", 114.48, 53], ["M9", 114.48, 57], ["M9", 114.48, 61],
  ["M9", 146.88, 49], ["M9", 146.88, 53], ["M9", 146.88, 57], ["M9", 146.88, 61], ["M9", 157.68, 49], ["M9", 157.68, 53], ["M9", 157.68, 57], ["M9", 157.68, 61],
  ["M9", 190.08, 49], ["M9", 190.08, 53], ["M9", 190.08, 57], ["M9", 190.08, 61],
  ["M9", 233.28, 49], ["M9", 233.28, 53], ["M9", 233.28, 57], ["M9", 233.28, 61],
  ["M9", 265.68, 49], ["M9", 265.68, 53], ["M9", 265.68, 57], ["M9", 265.68, 61], ["M9", 276.48, 49], ["M9", 276.48, 53], ["M9", 276.48, 57], ["M9", 276.48, 61],
  ["M9", 308.88, 49], ["M9", 308.88, 53], ["M9", 308.88, 57], ["M9", 308.88, 61], ["M9", 319.68, 49], ["M9", 319.68, 53], ["M9", 319.68, 57], ["M9", 319.68, 61],
  ["M9", 352.08, 49], ["M9", 352.08, 53], ["M9", 352.08, 57], ["M9", 352.08, 61],
  ["M9", 384.48, 49], ["M9", 384.48, 53], ["M9", 384.48, 57], ["M9", 384.48, 61], ["M9", 395.28, 49], ["M9", 395.28, 53], ["M9", 395.28, 57], ["M9", 395.28, 61],
  ["M9", 6.48, 69], ["M9", 6.48, 73], ["M9", 6.48, 77], ["M9", 6.48, 81], ["M9", 17.28, 69], ["M9", 17.28, 73], ["M9", 17.28, 77], ["M9", 17.28, 81],
  ["M9", 49.68, 69], ["M9", 49.68, 73], ["M9", 49.68, 77], ["M9", 49.68, 81],
  ["M9", 92.88, 69], ["M9", 92.88, 73], ["M9", 92.88, 77], ["M9", 92.88, 81],
  ["M9", 125.28, 69], ["M9", 125.28, 73], ["M9", 125.28, 77], ["M9", 125.28, 81], ["M9", 136.08, 69], ["M9", 136.08, 73], ["M9", 136.08, 77], ["M9", 136.08, 81],
  ["M9", 168.48, 69], ["M9", 168.48, 73], ["M9", 168.48, 77], ["M9", 168.48, 81], ["M9", 179.28, 69], ["M9", 179.28, 73], ["M9", 179.28, 77], ["M9", 179.28, 81],
  ["M9", 211.68, 69], ["M9", 211.68, 73], ["M9", 211.68, 77], ["M9", 211.68, 81],
  ["M9", 244.08, 69], ["M9", 244.08, 73], ["M9", 244.08, 77], ["M9", 244.08, 81], ["M9", 254.88, 69], ["M9", 254.88, 73], ["M9", 254.88, 77], ["M9", 254.88, 81],
  ["M9", 287.28, 69], ["M9", 287.28, 73], ["M9", 287.28, 77], ["M9", 287.28, 81], ["M9", 298.08, 69], ["M9", 298.08, 73], ["M9", 298.08, 77], ["M9", 298.08, 81],
  ["M9", 330.48, 69], ["M9", 330.48, 73], ["M9", 330.48, 77], ["M9", 330.48, 81],
  ["M9", 373.68, 69], ["M9", 373.68, 73], ["M9", 373.68, 77], ["M9", 373.68, 81],
  ["M9", 406.08, 69], ["M9", 406.08, 73], ["M9", 406.08, 77], ["M9", 406.08, 81], ["M9", 416.88, 69], ["M9", 416.88, 73], ["M9", 416.88, 77], ["M9", 416.88, 81],
  ["M9", 28.08, 89], ["M9", 28.08, 93], ["M9", 28.08, 97], ["M9", 28.08, 101], ["M9", 38.88, 89], ["M9", 38.88, 93], ["M9", 38.88, 97], ["M9", 38.88, 101],
  ["M9", 71.28, 89], ["M9", 71.28, 93], ["M9", 71.28, 97], ["M9", 71.28, 101],
  ["M9", 114.48, 89], ["M9", 114.48, 93], ["M9", 114.48, 97], ["M9", 114.48, 101],
  ["M9", 146.88, 89], ["M9", 146.88, 93], ["M9", 146.88, 97], ["M9", 146.88, 101], ["M9", 157.68, 89], ["M9", 157.68, 93], ["M9", 157.68, 97], ["M9", 157.68, 101],
  ["M9", 190.08, 89], ["M9", 190.08, 93], ["M9", 190.08, 97], ["M9", 190.08, 101],
  ["M9", 233.28, 89], ["M9", 233.28, 93], ["M9", 233.28, 97], ["M9", 233.28, 101],
  ["M9", 265.68, 89], ["M9", 265.68, 93], ["M9", 265.68, 97], ["M9", 265.68, 101], ["M9", 276.48, 89], ["M9", 276.48, 93], ["M9", 276.48, 97], ["M9", 276.48, 101],
  ["M9", 308.88, 89], ["M9", 308.88, 93], ["M9", 308.88, 97], ["M9", 308.88, 101], ["M9", 319.68, 89], ["M9", 319.68, 93], ["M9", 319.68, 97], ["M9", 319.68, 101],
  ["M9", 352.08, 89], ["M9", 352.08, 93], ["M9", 352.08, 97], ["M9", 352.08, 101],
  ["M9", 384.48, 89], ["M9", 384.48, 93], ["M9", 384.48, 97], ["M9", 384.48, 101], ["M9", 395.28, 89], ["M9", 395.28, 93], ["M9", 395.28, 97], ["M9", 395.28, 101],
  ["M9", 6.48, 109], ["M9", 6.48, 113], ["M9", 6.48, 117], ["M9", 6.48, 121], ["M9", 17.28, 109], ["M9", 17.28, 113], ["M9", 17.28, 117], ["M9", 17.28, 121],
  ["M9", 49.68, 109], ["M9", 49.68, 113], ["M9", 49.68, 117], ["M9", 49.68, 121],
  ["M9", 92.88, 109], ["M9", 92.88, 113], ["M9", 92.88, 117], ["M9", 92.88, 121],
  ["M9", 125.28, 109], ["M9", 125.28, 113], ["M9", 125.28, 117], ["M9", 125.28, 121], ["M9", 136.08, 109], ["M9", 136.08, 113], ["M9", 136.08, 117], ["M9", 136.08, 121],
  ["M9", 168.48, 109], ["M9", 168.48, 113], ["M9", 168.48, 117], ["M9", 168.48, 121], ["M9", 179.28, 109], ["M9", 179.28, 113], ["M9", 179.28, 117], ["M9", 179.28, 121],
  ["M9", 211.68, 109], ["M9", 211.68, 113], ["M9", 211.68, 117], ["M9", 211.68, 121],
  ["M9", 244.08, 109], ["M9", 244.08, 113], ["M9", 244.08, 117], ["M9", 244.08, 121], ["M9", 254.88, 109], ["M9", 254.88, 113], ["M9", 254.88, 117], ["M9", 254.88, 121],
  ["M9", 287.28, 109], ["M9", 287.28, 113], ["M9", 287.28, 117], ["M9", 287.28, 121], ["M9", 298.08, 109], ["M9", 298.08, 113], ["M9", 298.08, 117], ["M9", 298.08, 121],
  ["M9", 330.48, 109], ["M9", 330.48, 113], ["M9", 330.48, 117], ["M9", 330.48, 121],
  ["M9", 373.68, 109], ["M9", 373.68, 113], ["M9", 373.68, 117], ["M9", 373.68, 121],
  ["M9", 406.08, 109], ["M9", 406.08, 113], ["M9", 406.08, 117], ["M9", 406.08, 121], ["M9", 416.88, 109], ["M9", 416.88, 113], ["M9", 416.88, 117], ["M9", 416.88, 121],
  ["M9", 28.08, 129], ["M9", 28.08, 133], ["M9", 28.08, 137], ["M9", 28.08, 141], ["M9", 38.88, 129], ["M9", 38.88, 133], ["M9", 38.88, 137], ["M9", 38.88, 141],
  ["M9", 71.28, 129], ["M9", 71.28, 133], ["M9", 71.28, 137], ["M9", 71.28, 141],
  ["M9", 114.48, 129], ["M9", 114.48, 133], ["M9", 114.48, 137], ["M9", 114.48, 141],
  ["M9", 146.88, 129], ["M9", 146.88, 133], ["M9", 146.88, 137], ["M9", 146.88, 141], ["M9", 157.68, 129], ["M9", 157.68, 133], ["M9", 157.68, 137], ["M9", 157.68, 141],
  ["M9", 190.08, 129], ["M9", 190.08, 133], ["M9", 190.08, 137], ["M9", 190.08, 141],
  ["M9", 233.28, 129], ["M9", 233.28, 133], ["M9", 233.28, 137], ["M9", 233.28, 141],
  ["M9", 265.68, 129], ["M9", 265.68, 133], ["M9", 265.68, 137], ["M9", 265.68, 141], ["M9", 276.48, 129], ["M9", 276.48, 133], ["M9", 276.48, 137], ["M9", 276.48, 141],
  ["M9", 308.88, 129], ["M9", 308.88, 133], ["M9", 308.88, 137], ["M9", 308.88, 141], ["M9", 319.68, 129], ["M9", 319.68, 133], ["M9", 319.68, 137], ["M9", 319.68, 141],
  ["M9", 352.08, 129], ["M9", 352.08, 133], ["M9", 352.08, 137], ["M9", 352.08, 141],
  ["M9", 384.48, 129], ["M9", 384.48, 133], ["M9", 384.48, 137], ["M9", 384.48, 141], ["M9", 395.28, 129], ["M9", 395.28, 133], ["M9", 395.28, 137], ["M9", 395.28, 141],
  ["M9", 6.48, 149], ["M9", 6.48, 153], ["M9", 6.48, 157], ["M9", 6.48, 161], ["M9", 17.28, 149], ["M9", 17.28, 153], ["M9", 17.28, 157], ["M9", 17.28, 161],
  ["M9", 49.68, 149], ["M9", 49.68, 153], ["M9", 49.68, 157], ["M9", 49.68, 161],
  ["M9", 92.88, 149], ["M9", 92.88, 153], ["M9", 92.88, 157], ["M9", 92.88, 161],
  ["M9", 125.28, 149], ["M9", 125.28, 153], ["M9", 125.28, 157], ["M9", 125.28, 161], ["M9", 136.08, 149], ["M9", 136.08, 153], ["M9", 136.08, 157], ["M9", 136.08, 161],
  ["M9", 168.48, 149], ["M9", 168.48, 153], ["M9", 168.48, 157], ["M9", 168.48, 161], ["M9", 179.28, 149], ["M9", 179.28, 153], ["M9", 179.28, 157], ["M9", 179.28, 161],
  ["M9", 211.68, 149], ["M9", 211.68, 153], ["M9", 211.68, 157], ["M9", 211.68, 161],
  ["M9", 244.08, 149], ["M9", 244.08, 153], ["M9", 244.08, 157], ["M9", 244.08, 161], ["M9", 254.88, 149], ["M9", 254.88, 153], ["M9", 254.88, 157], ["M9", 254.88, 161],
  ["M9", 287.28, 149], ["M9", 287.28, 153], ["M9", 287.28, 157], ["M9", 287.28, 161], ["M9", 298.08, 149], ["M9", 298.08, 153], ["M9", 298.08, 157], ["M9", 298.08, 161],
  ["M9", 330.48, 149], ["M9", 330.48, 153], ["M9", 330.48, 157], ["M9", 330.48, 161],
  ["M9", 373.68, 149], ["M9", 373.68, 153], ["M9", 373.68, 157], ["M9", 373.68, 161],
  ["M9", 406.08, 149], ["M9", 406.08, 153], ["M9", 406.08, 157], ["M9", 406.08, 161], ["M9", 416.88, 149], ["M9", 416.88, 153], ["M9", 416.88, 157], ["M9", 416.88, 161],
  ["M9", 28.08, 169], ["M9", 28.08, 173], ["M9", 28.08, 177], ["M9", 28.08, 181], ["M9", 38.88, 169], ["M9", 38.88, 173], ["M9", 38.88, 177], ["M9", 38.88, 181],
  ["M9", 71.28, 169], ["M9", 71.28, 173], ["M9", 71.28, 177], ["M9", 71.28, 181],
  ["M9", 114.48, 169], ["M9", 114.48, 173], ["M9", 114.48, 177], ["M9", 114.48, 181],
  ["M9", 146.88, 169], ["M9", 146.88, 173], ["M9", 146.88, 177], ["M9", 146.88, 181], ["M9", 157.68, 169], ["M9", 157.68, 173], ["M9", 157.68, 177], ["M9", 157.68, 181],
  ["M9", 190.08, 169], ["M9", 190.08, 173], ["M9", 190.08, 177], ["M9", 190.08, 181],
  ["M9", 233.28, 169], ["M9", 233.28, 173], ["M9", 233.28, 177], ["M9", 233.28, 181],
  ["M9", 265.68, 169], ["M9", 265.68, 173], ["M9", 265.68, 177], ["M9", 265.68, 181], ["M9", 276.48, 169], ["M9", 276.48, 173], ["M9", 276.48, 177], ["M9", 276.48, 181],
  ["M9", 308.88, 169], ["M9", 308.88, 173], ["M9", 308.88, 177], ["M9", 308.88, 181], ["M9", 319.68, 169], ["M9", 319.68, 173], ["M9", 319.68, 177], ["M9", 319.68, 181],
  ["M9", 352.08, 169], ["M9", 352.08, 173], ["M9", 352.08, 177], ["M9", 352.08, 181],
  ["M9", 384.48, 169], ["M9", 384.48, 173], ["M9", 384.48, 177], ["M9", 384.48, 181], ["M9", 395.28, 169], ["M9", 395.28, 173], ["M9", 395.28, 177], ["M9", 395.28, 181],
  ["M9", 6.48, 189], ["M9", 6.48, 193], ["M9", 6.48, 197], ["M9", 6.48, 201], ["M9", 17.28, 189], ["M9", 17.28, 193], ["M9", 17.28, 197], ["M9", 17.28, 201],
  ["M9", 49.68, 189], ["M9", 49.68, 193], ["M9", 49.68, 197], ["M9", 49.68, 201],
  ["M9", 92.88, 189], ["M9", 92.88, 193], ["M9", 92.88, 197], ["M9", 92.88, 201],
  ["M9", 125.28, 189], ["M9", 125.28, 193], ["M9", 125.28, 197], ["M9", 125.28, 201], ["M9", 136.08, 189], ["M9", 136.08, 193], ["M9", 136.08, 197], ["M9", 136.08, 201],
  ["M9", 168.48, 189], ["M9", 168.48, 193], ["M9", 168.48, 197], ["M9", 168.48, 201], ["M9", 179.28, 189], ["M9", 179.28, 193], ["M9", 179.28, 197], ["M9", 179.28, 201],
  ["M9", 211.68, 189], ["M9", 211.68, 193], ["M9", 211.68, 197], ["M9", 211.68, 201],
  ["M9", 244.08, 189], ["M9", 244.08, 193], ["M9", 244.08, 197], ["M9", 244.08, 201], ["M9", 254.88, 189], ["M9", 254.88, 193], ["M9", 254.88, 197], ["M9", 254.88, 201],
  ["M9", 287.28, 189], ["M9", 287.28, 193], ["M9", 287.28, 197], ["M9", 287.28, 201], ["M9", 298.08, 189], ["M9", 298.08, 193], ["M9", 298.08, 197], ["M9", 298.08, 201],
  ["M9", 330.48, 189], ["M9", 330.48, 193], ["M9", 330.48, 197], ["M9", 330.48, 201],
  ["M9", 373.68, 189], ["M9", 373.68, 193], ["M9", 373.68, 197], ["M9", 373.68, 201],
  ["M9", 406.08, 189], ["M9", 406.08, 193], ["M9", 406.08, 197], ["M9", 406.08, 201], ["M9", 416.88, 189], ["M9", 416.88, 193], ["M9", 416.88, 197], ["M9", 416.88, 201],
]
