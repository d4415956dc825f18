# Sign-off settings that every revision and speed grade of the block shares. It holds no limits, so that each top
# configuration includes the limits of its own grade beside it.

# Static drop at the typical corner, fed as the chip's bumps feed the block: each rail has a bump every 50 um in
# x and y, on a lattice centred on the die, and the two rails are offset by 25 um in both directions. A bump
# lands on the M9 straps of its rail under its 16 um pad, or on the nearest one, at four points 4 um apart. With
# the straps 10.8 um apart, one or two of each rail lie under a pad.
[power]
sources.VDD = [
    ["M9", 33.16, 25.22], ["M9", 33.16, 29.22], ["M9", 33.16, 33.22], ["M9", 33.16, 37.22],
    ["M9", 33.16, 75.22], ["M9", 33.16, 79.22], ["M9", 33.16, 83.22], ["M9", 33.16, 87.22],
    ["M9", 33.16, 125.22], ["M9", 33.16, 129.22], ["M9", 33.16, 133.22], ["M9", 33.16, 137.22],
    ["M9", 33.16, 175.22], ["M9", 33.16, 179.22], ["M9", 33.16, 183.22], ["M9", 33.16, 187.22],
    ["M9", 33.16, 225.22], ["M9", 33.16, 229.22], ["M9", 33.16, 233.22], ["M9", 33.16, 237.22],
    ["M9", 43.96, 25.22], ["M9", 43.96, 29.22], ["M9", 43.96, 33.22], ["M9", 43.96, 37.22],
    ["M9", 43.96, 75.22], ["M9", 43.96, 79.22], ["M9", 43.96, 83.22], ["M9", 43.96, 87.22],
    ["M9", 43.96, 125.22], ["M9", 43.96, 129.22], ["M9", 43.96, 133.22], ["M9", 43.96, 137.22],
    ["M9", 43.96, 175.22], ["M9", 43.96, 179.22], ["M9", 43.96, 183.22], ["M9", 43.96, 187.22],
    ["M9", 43.96, 225.22], ["M9", 43.96, 229.22], ["M9", 43.96, 233.22], ["M9", 43.96, 237.22],
    ["M9", 87.16, 25.22], ["M9", 87.16, 29.22], ["M9", 87.16, 33.22], ["M9", 87.16, 37.22],
    ["M9", 87.16, 75.22], ["M9", 87.16, 79.22], ["M9", 87.16, 83.22], ["M9", 87.16, 87.22],
    ["M9", 87.16, 125.22], ["M9", 87.16, 129.22], ["M9", 87.16, 133.22], ["M9", 87.16, 137.22],
    ["M9", 87.16, 175.22], ["M9", 87.16, 179.22], ["M9", 87.16, 183.22], ["M9", 87.16, 187.22],
    ["M9", 87.16, 225.22], ["M9", 87.16, 229.22], ["M9", 87.16, 233.22], ["M9", 87.16, 237.22],
    ["M9", 141.16, 25.22], ["M9", 141.16, 29.22], ["M9", 141.16, 33.22], ["M9", 141.16, 37.22],
    ["M9", 141.16, 75.22], ["M9", 141.16, 79.22], ["M9", 141.16, 83.22], ["M9", 141.16, 87.22],
    ["M9", 141.16, 125.22], ["M9", 141.16, 129.22], ["M9", 141.16, 133.22], ["M9", 141.16, 137.22],
    ["M9", 141.16, 175.22], ["M9", 141.16, 179.22], ["M9", 141.16, 183.22], ["M9", 141.16, 187.22],
    ["M9", 141.16, 225.22], ["M9", 141.16, 229.22], ["M9", 141.16, 233.22], ["M9", 141.16, 237.22],
]
sources.VSS = [
    ["M9", 6.16, 4.22], ["M9", 6.16, 8.22], ["M9", 6.16, 12.22], ["M9", 6.16, 50.22],
    ["M9", 6.16, 54.22], ["M9", 6.16, 58.22], ["M9", 6.16, 62.22], ["M9", 6.16, 100.22],
    ["M9", 6.16, 104.22], ["M9", 6.16, 108.22], ["M9", 6.16, 112.22], ["M9", 6.16, 150.22],
    ["M9", 6.16, 154.22], ["M9", 6.16, 158.22], ["M9", 6.16, 162.22], ["M9", 6.16, 200.22],
    ["M9", 6.16, 204.22], ["M9", 6.16, 208.22], ["M9", 6.16, 212.22], ["M9", 6.16, 250.22],
    ["M9", 6.16, 254.22], ["M9", 6.16, 258.22], ["M9", 16.96, 4.22], ["M9", 16.96, 8.22],
    ["M9", 16.96, 12.22], ["M9", 16.96, 50.22], ["M9", 16.96, 54.22], ["M9", 16.96, 58.22],
    ["M9", 16.96, 62.22], ["M9", 16.96, 100.22], ["M9", 16.96, 104.22], ["M9", 16.96, 108.22],
    ["M9", 16.96, 112.22], ["M9", 16.96, 150.22], ["M9", 16.96, 154.22], ["M9", 16.96, 158.22],
    ["M9", 16.96, 162.22], ["M9", 16.96, 200.22], ["M9", 16.96, 204.22], ["M9", 16.96, 208.22],
    ["M9", 16.96, 212.22], ["M9", 16.96, 250.22], ["M9", 16.96, 254.22], ["M9", 16.96, 258.22],
    ["M9", 60.16, 4.22], ["M9", 60.16, 8.22], ["M9", 60.16, 12.22], ["M9", 60.16, 50.22],
    ["M9", 60.16, 54.22], ["M9", 60.16, 58.22], ["M9", 60.16, 62.22], ["M9", 60.16, 100.22],
    ["M9", 60.16, 104.22], ["M9", 60.16, 108.22], ["M9", 60.16, 112.22], ["M9", 60.16, 150.22],
    ["M9", 60.16, 154.22], ["M9", 60.16, 158.22], ["M9", 60.16, 162.22], ["M9", 60.16, 200.22],
    ["M9", 60.16, 204.22], ["M9", 60.16, 208.22], ["M9", 60.16, 212.22], ["M9", 60.16, 250.22],
    ["M9", 60.16, 254.22], ["M9", 60.16, 258.22], ["M9", 114.16, 4.22], ["M9", 114.16, 8.22],
    ["M9", 114.16, 12.22], ["M9", 114.16, 50.22], ["M9", 114.16, 54.22], ["M9", 114.16, 58.22],
    ["M9", 114.16, 62.22], ["M9", 114.16, 100.22], ["M9", 114.16, 104.22], ["M9", 114.16, 108.22],
    ["M9", 114.16, 112.22], ["M9", 114.16, 150.22], ["M9", 114.16, 154.22], ["M9", 114.16, 158.22],
    ["M9", 114.16, 162.22], ["M9", 114.16, 200.22], ["M9", 114.16, 204.22], ["M9", 114.16, 208.22],
    ["M9", 114.16, 212.22], ["M9", 114.16, 250.22], ["M9", 114.16, 254.22], ["M9", 114.16, 258.22],
    ["M9", 157.36, 4.22], ["M9", 157.36, 8.22], ["M9", 157.36, 12.22], ["M9", 157.36, 50.22],
    ["M9", 157.36, 54.22], ["M9", 157.36, 58.22], ["M9", 157.36, 62.22], ["M9", 157.36, 100.22],
    ["M9", 157.36, 104.22], ["M9", 157.36, 108.22], ["M9", 157.36, 112.22], ["M9", 157.36, 150.22],
    ["M9", 157.36, 154.22], ["M9", 157.36, 158.22], ["M9", 157.36, 162.22], ["M9", 157.36, 200.22],
    ["M9", 157.36, 204.22], ["M9", 157.36, 208.22], ["M9", 157.36, 212.22], ["M9", 157.36, 250.22],
    ["M9", 157.36, 254.22], ["M9", 157.36, 258.22], ["M9", 168.16, 4.22], ["M9", 168.16, 8.22],
    ["M9", 168.16, 12.22], ["M9", 168.16, 50.22], ["M9", 168.16, 54.22], ["M9", 168.16, 58.22],
    ["M9", 168.16, 62.22], ["M9", 168.16, 100.22], ["M9", 168.16, 104.22], ["M9", 168.16, 108.22],
    ["M9", 168.16, 112.22], ["M9", 168.16, 150.22], ["M9", 168.16, 154.22], ["M9", 168.16, 158.22],
    ["M9", 168.16, 162.22], ["M9", 168.16, 200.22], ["M9", 168.16, 204.22], ["M9", 168.16, 208.22],
    ["M9", 168.16, 212.22], ["M9", 168.16, 250.22], ["M9", 168.16, 254.22], ["M9", 168.16, 258.22],
]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives both resets as data"

# control bits and handshakes, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_q", "u_ring.reset_clear_q", "u_ring.u_flush.request_q", "u_ring.u_read.request_q",
        "u_ring.u_snapshot.request_q", "u_ring.u_software.request_q"]
reason = "enables, the reset-flag clear and the request of each handshake, from the management clock to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_requests.busy_q", "u_requests.flag_q", "u_requests.sweep_q", "u_requests.u_flush.ack_q",
        "u_requests.u_read.ack_q", "u_requests.u_snapshot.ack_q", "u_requests.u_software.ack_q"]
reason = "status, the core reset flag and the acknowledge of each handshake, from the core to the management clock"

# data held by a handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring.key_high_q", "u_ring.key_low_q", "u_ring.op_q", "u_ring.pointer_q"]
to = ["u_requests.software_copy_q"]
reason = "the software learn is held while its request is up and copied once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.bucket_q", "u_ring.slot_q", "u_ring.way_q"]
to = ["u_requests.select_copy_q"]
reason = "the read window's address is held while its request is up and copied once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_data"]
to = ["u_ring.snapshot_q"]
reason = "the snapshot register is held until its acknowledge, synchronized to the management clock, is seen"

[[crossing]]
scheme = "qualified"
from = ["u_requests.answer_q"]
to = ["u_ring.answer_q"]
reason = "the slot read back is held until the read's acknowledge, synchronized to the management clock, is seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"
