include = ["signoff/timd.limits.toml", "signoff/timd.bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/timd.v"
odb = "build/flow/final/timd.odb"
gds = "build/flow/final/timd.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/timd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/timd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[power]
workload = "test=workload"

# Runs beyond the design's twelve
# The same bench streams the ternary and column cases and the workload with random stalls on every
# handshake, and the column case with its latency measured. They exercise the skid buffers and the
# line-store write stage beyond the twelve runs that the design may name. The later runs send
# pictures one after another with no reset or register access between them, read the above-left
# corner of a CU four rows below a CTU row's top, and measure the latency of a derived CU whose last
# needed beat comes behind many waiting CUs or at the switch between two CUs, also into a CU four rows
# high and in random splits of small CUs, or is the beat that a later derived CU's corner save needs.
# The last run holds back the first results, so that a derived CU waits for a free bank while the CUs
# behind it fill the record queue.
[[extra_bench]]
top = "timd_tb"
files = ["models/fakeram_256x64.v", "models/fakeram7_256x32.v", "models/fakeregfile_64x64.v", "tb/timd_tb.sv"]
plusargs = ["+test=stalls +seed=2 +case=ternary", "+test=stalls +seed=3 +case=column", "+test=stalls +seed=4 +case=workload", "+test=split +case=column",
            "+test=pictures", "+test=pictures +case=stream", "+test=stalls +seed=5 +case=stream", "+test=corner +case=corner_row",
            "+test=loop +case=queue", "+test=loop +case=switch", "+test=loop +case=switch_small", "+test=loop +case=switch_random",
            "+test=loop +case=switch_ternary", "+test=loop +case=switch_bottom",
            "+test=loop +case=hold_row", "+test=loop +case=hold_column", "+test=bank_wait"]

# Register bits that synthesis removed as constants
# They are not retimed: Yosys's opt_dff found each loaded with one value once the design is flattened, and replaced
# it by that constant. None has a reset, so the RTL register equals the constant from its first load on and differs
# only from a random start, and the rtl check finds no partner for it. This table is the check's only way to name
# RTL registers that the netlist lacks, so what they feed rests on its random runs (run rtl-5). Keeping the bits
# with -keepdc cost 3,405 cells and broke the matching of 8,228 registers (run rtl-4).
[[retimed]]
registers = ["u_satd.row_index[2]", "u_predictor.filter_row[2]", "u_predictor.walk_q1[0]", "u_predictor.walk_row[2]", "u_predictor.address_q1[0]", "u_predictor.address_row[2]", "u_predictor.select_row[2]", "u_gradient.scanners[518]", "u_gradient.scanners[517]", "u_gradient.scanners[516]", "u_gradient.scanners[490]", "u_gradient.scanners[489]", "u_gradient.scanners[464]", "u_gradient.scanners[463]", "u_gradient.scanners[436]", "u_gradient.scanners[410]", "u_gradient.scanners[356]", "u_neighbor_store.u_write.row_pick_start[0]", "u_satd.row_open[1]", "u_satd.row_open[0]"]
reason = "synthesis removed these register bits as constants (Yosys opt_dff, Setting constant): after flattening, the logic that loads each reduces to one value, and none has a reset, so each RTL register holds that value from its first load on and differs only from a random start"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the three-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer in test, so that the tester drives the core reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.status_ack", "u_regs.status_refresh", "u_sequencer.u_crossing.config_ack", "u_sequencer.u_crossing.status_request", "u_sequencer.u_crossing.config_missing"]
reason = "request and acknowledge levels of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_held_width", "u_regs.config_held_height", "u_regs.config_held_enable"]
reason = "configuration is held in the fabric domain while its request is pending, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.u_crossing.status_held_results", "u_sequencer.u_crossing.status_held_cus", "u_sequencer.u_crossing.status_held_configured", "u_sequencer.u_crossing.status_held_busy"]
reason = "status is held in the core domain until the fabric acknowledges, and the fabric copies it only after the synchronized request"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["res_data[18]", "res_data[27]"]
reason = "weight0 lies between 32 and 43 or is 64, so its bit 4 is always 0, and weight1 never reaches 64, so its bit 6 is always 0"

[[allow]]
what = "unread_input"
names = ["rec_tag[0]", "rec_tag[1]", "rec_tag[2]", "rec_tag[3]", "rec_tag[4]", "rec_tag[5]", "rec_tag[6]", "rec_tag[7]", "rec_tag[8]", "rec_tag[9]", "rec_tag[10]", "rec_tag[11]", "rec_tag[12]", "rec_tag[13]", "rec_tag[14]", "rec_tag[15]", "rec_tag[16]", "rec_tag[17]", "rec_tag[18]", "rec_tag[19]", "rec_tag[20]", "rec_tag[21]", "rec_tag[22]", "rec_tag[23]", "rec_tag[24]", "rec_tag[25]"]
reason = "beat positions follow from the specified beat order, so only the last-beat flag of the tag is used"

[[allow]]
what = "unread_input"
names = ["cu_data[55]", "cu_data[56]", "cu_data[57]", "cu_data[58]", "cu_data[59]", "cu_data[60]", "cu_data[61]", "cu_data[62]", "cu_data[63]"]
reason = "reserved descriptor bits, ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are handled alike, and these write-data bits fall on unused register bits"

# Outline fixed at RTL freeze, 3:2
[[goal]]
figure = "die_width_um"
min = 300.50
max = 300.52

[[goal]]
figure = "die_height_um"
min = 200.33
max = 200.35
