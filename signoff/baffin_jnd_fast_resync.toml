include = "signoff/baffin_jnd_fast.limits.toml"
design = "build/fast_resync/src/design.json"
patience = 2

# release 2.3, release 2.2 with the mended picture synchroniser: laid out again at 833 ps and
# signed off after its own timing ECO
[vars]
results = "build/fast_resync/flow/results/asap7/baffin_jnd/fast_eco"
released = "build/fast_gates/flow/results/asap7/baffin_jnd/fast_eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/shift.sdc"]

[[allow]]
what = "constant_output"
names = ["res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]", "res_data[38]", "res_data[39]", "res_data[46]", "res_data[47]", "res_data[62]", "res_data[63]"]
reason = "the reserved fields of the result word are zero by definition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[frozen]
start = "$released/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.3 drops in for releases 2.0, 2.1 and 2.2, in the same place in the chip: the same outline and the same pins in the same order on the same edges"

# release 2.1's goal: release 2.0's 59.846 mW less 10% of its 32.25 mW standard-cell share in
# sign-off's own report
[[goal]]
figure = "power_mw"
max = 56.62

# The mutants check drops assertions, so the four clock-gate mutants that the extra draws of
# release 1.1 left alive are planted here, where the bench runs with the grade's assertions.
[[fault]]
name = "row_gate_ignores_segment"
build = "sed -i 's/gate_open <= select_valid | segment_valid;/gate_open <= select_valid;/' build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

[[fault]]
name = "row_gate_open_in_reset"
build = "sed -i \"s/gate_open <= 1'b0;/gate_open <= 1'b1;/\" build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

[[fault]]
name = "row_gate_always_open"
build = "sed -i \"s/gate_open <= select_valid | segment_valid;/gate_open <= 1'b1;/\" build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

[[fault]]
name = "work_gate_always_open"
build = "sed -i \"s/work_enable <= phase_next != IDLE;/work_enable <= 1'b1;/\" build/fast_resync/src/rtl/jnd_masking_filter.sv"
fails = "bench"

# release 2.1's shared engine gate left shut while the last row is in the adder tree, and the
# sequencer's block gate shut in the last read, where back-to-back blocks start
[[fault]]
name = "engine_gate_ignores_partial"
build = "sed -i 's/engines_open <= segment_valid | group_valid | operand_valid | difference_valid | partial_valid;/engines_open <= segment_valid | group_valid | operand_valid | difference_valid;/' build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

[[fault]]
name = "block_gate_shut_in_last_read"
build = "sed -i \"s/gate_open <= ~sequence_valid | (step >= 9'd510);/gate_open <= ~sequence_valid;/\" build/fast_resync/src/rtl/jnd_search_sequencer.sv"
fails = "bench"

# release 2.1's two gates held open, which changes no port and only the gate assertions catch
[[fault]]
name = "engine_gate_always_open"
build = "sed -i \"s/engines_open <= segment_valid | group_valid | operand_valid | difference_valid | partial_valid;/engines_open <= 1'b1;/\" build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

[[fault]]
name = "block_gate_always_open"
build = "sed -i \"s/gate_open <= ~sequence_valid | (step >= 9'd510);/gate_open <= 1'b1;/\" build/fast_resync/src/rtl/jnd_search_sequencer.sv"
fails = "bench"

# one engine's own gate held shut, which the engine gate assertions catch first and which leaves
# that engine's SADs wrong, and held open, which changes no port and only those assertions catch
[[fault]]
name = "engine_5_gate_shut"
build = "sed -i \"s/assign gate_enable = engines_open | reset;/assign gate_enable = (4 * q + m == 5) ? 1'b0 : engines_open | reset;/\" build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

[[fault]]
name = "engine_5_gate_open"
build = "sed -i \"s/assign gate_enable = engines_open | reset;/assign gate_enable = (4 * q + m == 5) ? 1'b1 : engines_open | reset;/\" build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

# The grade's range mask timing change, made to register the wrong words. Release 2.3 has no
# registered number difference: its synchroniser reads the numbers that the ports hold, so release
# 2.2's fault on that register has nothing to change here and caught nothing (run held-signoff-1).
# In its place, the state stream's number is read as the reference stream's; the build fails if
# the line is not found.
[[fault]]
name = "state_number_read_as_reference"
build = "sed -i 's/state_minus_cur = state_number - cur_number;/state_minus_cur = ref_number - cur_number;/' build/fast_resync/src/rtl/jnd_picture_sync.sv && grep -q 'state_minus_cur = ref_number - cur_number;' build/fast_resync/src/rtl/jnd_picture_sync.sv"
fails = "bench"

[[fault]]
name = "range_mask_held_between_groups"
build = "sed -i 's/      outside\\[e\\] <= ~(dx_inside \\& dy_inside);/      if (sad_valid) outside[e] <= ~(dx_inside \\& dy_inside);/' build/fast_resync/src/rtl/jnd_min_select.sv"
fails = "bench"

[power]
workload = "test=workload"
mode = "func"

# bumps at a 40 um pitch with 16 um pads, VSS offset by 20 um in both directions, none in the
# monitor keep-out; each bump feeds the M9 straps of its net beneath its pad at three points

[power.sources]
VDD = [
  ["M9", 25.080, 15.080], ["M9", 25.080, 21.080], ["M9", 25.080, 27.080], ["M9", 17.080, 15.080],
  ["M9", 17.080, 21.080], ["M9", 17.080, 27.080], ["M9", 9.080, 15.080], ["M9", 9.080, 21.080],
  ["M9", 9.080, 27.080], ["M9", 25.080, 55.080], ["M9", 25.080, 61.080], ["M9", 25.080, 67.080],
  ["M9", 17.080, 55.080], ["M9", 17.080, 61.080], ["M9", 17.080, 67.080], ["M9", 9.080, 55.080],
  ["M9", 9.080, 61.080], ["M9", 9.080, 67.080], ["M9", 25.080, 95.080], ["M9", 25.080, 101.080],
  ["M9", 25.080, 107.080], ["M9", 17.080, 95.080], ["M9", 17.080, 101.080], ["M9", 17.080, 107.080],
  ["M9", 9.080, 95.080], ["M9", 9.080, 101.080], ["M9", 9.080, 107.080], ["M9", 25.080, 135.080],
  ["M9", 25.080, 141.080], ["M9", 25.080, 147.080], ["M9", 17.080, 135.080], ["M9", 17.080, 141.080],
  ["M9", 17.080, 147.080], ["M9", 9.080, 135.080], ["M9", 9.080, 141.080], ["M9", 9.080, 147.080],
  ["M9", 25.080, 175.080], ["M9", 25.080, 181.080], ["M9", 25.080, 187.080], ["M9", 17.080, 175.080],
  ["M9", 17.080, 181.080], ["M9", 17.080, 187.080], ["M9", 9.080, 175.080], ["M9", 9.080, 181.080],
  ["M9", 9.080, 187.080], ["M9", 65.080, 15.080], ["M9", 65.080, 21.080], ["M9", 65.080, 27.080],
  ["M9", 57.080, 15.080], ["M9", 57.080, 21.080], ["M9", 57.080, 27.080], ["M9", 49.080, 15.080],
  ["M9", 49.080, 21.080], ["M9", 49.080, 27.080], ["M9", 65.080, 55.080], ["M9", 65.080, 61.080],
  ["M9", 65.080, 67.080], ["M9", 57.080, 55.080], ["M9", 57.080, 61.080], ["M9", 57.080, 67.080],
  ["M9", 49.080, 55.080], ["M9", 49.080, 61.080], ["M9", 49.080, 67.080], ["M9", 65.080, 95.080],
  ["M9", 65.080, 101.080], ["M9", 65.080, 107.080], ["M9", 57.080, 95.080], ["M9", 57.080, 101.080],
  ["M9", 57.080, 107.080], ["M9", 49.080, 95.080], ["M9", 49.080, 101.080], ["M9", 49.080, 107.080],
  ["M9", 65.080, 135.080], ["M9", 65.080, 141.080], ["M9", 65.080, 147.080], ["M9", 57.080, 135.080],
  ["M9", 57.080, 141.080], ["M9", 57.080, 147.080], ["M9", 49.080, 135.080], ["M9", 49.080, 141.080],
  ["M9", 49.080, 147.080], ["M9", 65.080, 175.080], ["M9", 65.080, 181.080], ["M9", 65.080, 187.080],
  ["M9", 57.080, 175.080], ["M9", 57.080, 181.080], ["M9", 57.080, 187.080], ["M9", 49.080, 175.080],
  ["M9", 49.080, 181.080], ["M9", 49.080, 187.080], ["M9", 105.080, 15.080], ["M9", 105.080, 21.080],
  ["M9", 105.080, 27.080], ["M9", 97.080, 15.080], ["M9", 97.080, 21.080], ["M9", 97.080, 27.080],
  ["M9", 89.080, 15.080], ["M9", 89.080, 21.080], ["M9", 89.080, 27.080], ["M9", 105.080, 55.080],
  ["M9", 105.080, 61.080], ["M9", 105.080, 67.080], ["M9", 97.080, 55.080], ["M9", 97.080, 61.080],
  ["M9", 97.080, 67.080], ["M9", 89.080, 55.080], ["M9", 89.080, 61.080], ["M9", 89.080, 67.080],
  ["M9", 105.080, 95.080], ["M9", 105.080, 101.080], ["M9", 105.080, 107.080], ["M9", 97.080, 95.080],
  ["M9", 97.080, 101.080], ["M9", 97.080, 107.080], ["M9", 89.080, 95.080], ["M9", 89.080, 101.080],
  ["M9", 89.080, 107.080], ["M9", 105.080, 135.080], ["M9", 105.080, 141.080], ["M9", 105.080, 147.080],
  ["M9", 97.080, 135.080], ["M9", 97.080, 141.080], ["M9", 97.080, 147.080], ["M9", 89.080, 135.080],
  ["M9", 89.080, 141.080], ["M9", 89.080, 147.080], ["M9", 105.080, 175.080], ["M9", 105.080, 181.080],
  ["M9", 105.080, 187.080], ["M9", 97.080, 175.080], ["M9", 97.080, 181.080], ["M9", 97.080, 187.080],
  ["M9", 89.080, 175.080], ["M9", 89.080, 181.080], ["M9", 89.080, 187.080], ["M9", 137.080, 15.080],
  ["M9", 137.080, 21.080], ["M9", 137.080, 27.080], ["M9", 129.080, 15.080], ["M9", 129.080, 21.080],
  ["M9", 129.080, 27.080], ["M9", 137.080, 55.080], ["M9", 137.080, 61.080], ["M9", 137.080, 67.080],
  ["M9", 129.080, 55.080], ["M9", 129.080, 61.080], ["M9", 129.080, 67.080], ["M9", 137.080, 95.080],
  ["M9", 137.080, 101.080], ["M9", 137.080, 107.080], ["M9", 129.080, 95.080], ["M9", 129.080, 101.080],
  ["M9", 129.080, 107.080], ["M9", 137.080, 135.080], ["M9", 137.080, 141.080], ["M9", 137.080, 147.080],
  ["M9", 129.080, 135.080], ["M9", 129.080, 141.080], ["M9", 129.080, 147.080], ["M9", 137.080, 175.080],
  ["M9", 137.080, 181.080], ["M9", 129.080, 175.080], ["M9", 129.080, 181.080],
]
VSS = [
  ["M9", 45.080, 35.080], ["M9", 45.080, 41.080], ["M9", 45.080, 47.080], ["M9", 37.080, 35.080],
  ["M9", 37.080, 41.080], ["M9", 37.080, 47.080], ["M9", 29.080, 35.080], ["M9", 29.080, 41.080],
  ["M9", 29.080, 47.080], ["M9", 45.080, 75.080], ["M9", 45.080, 81.080], ["M9", 45.080, 87.080],
  ["M9", 37.080, 75.080], ["M9", 37.080, 81.080], ["M9", 37.080, 87.080], ["M9", 29.080, 75.080],
  ["M9", 29.080, 81.080], ["M9", 29.080, 87.080], ["M9", 45.080, 115.080], ["M9", 45.080, 121.080],
  ["M9", 45.080, 127.080], ["M9", 37.080, 115.080], ["M9", 37.080, 121.080], ["M9", 37.080, 127.080],
  ["M9", 29.080, 115.080], ["M9", 29.080, 121.080], ["M9", 29.080, 127.080], ["M9", 45.080, 155.080],
  ["M9", 45.080, 161.080], ["M9", 45.080, 167.080], ["M9", 37.080, 155.080], ["M9", 37.080, 161.080],
  ["M9", 37.080, 167.080], ["M9", 29.080, 155.080], ["M9", 29.080, 161.080], ["M9", 29.080, 167.080],
  ["M9", 45.080, 195.080], ["M9", 45.080, 201.080], ["M9", 37.080, 195.080], ["M9", 37.080, 201.080],
  ["M9", 29.080, 195.080], ["M9", 29.080, 201.080], ["M9", 85.080, 35.080], ["M9", 85.080, 41.080],
  ["M9", 85.080, 47.080], ["M9", 77.080, 35.080], ["M9", 77.080, 41.080], ["M9", 77.080, 47.080],
  ["M9", 69.080, 35.080], ["M9", 69.080, 41.080], ["M9", 69.080, 47.080], ["M9", 85.080, 75.080],
  ["M9", 85.080, 81.080], ["M9", 85.080, 87.080], ["M9", 77.080, 75.080], ["M9", 77.080, 81.080],
  ["M9", 77.080, 87.080], ["M9", 69.080, 75.080], ["M9", 69.080, 81.080], ["M9", 69.080, 87.080],
  ["M9", 85.080, 115.080], ["M9", 85.080, 121.080], ["M9", 85.080, 127.080], ["M9", 77.080, 115.080],
  ["M9", 77.080, 121.080], ["M9", 77.080, 127.080], ["M9", 69.080, 115.080], ["M9", 69.080, 121.080],
  ["M9", 69.080, 127.080], ["M9", 85.080, 155.080], ["M9", 85.080, 161.080], ["M9", 85.080, 167.080],
  ["M9", 77.080, 155.080], ["M9", 77.080, 161.080], ["M9", 77.080, 167.080], ["M9", 69.080, 155.080],
  ["M9", 69.080, 161.080], ["M9", 69.080, 167.080], ["M9", 85.080, 195.080], ["M9", 85.080, 201.080],
  ["M9", 77.080, 195.080], ["M9", 77.080, 201.080], ["M9", 69.080, 195.080], ["M9", 69.080, 201.080],
  ["M9", 125.080, 35.080], ["M9", 125.080, 41.080], ["M9", 125.080, 47.080], ["M9", 117.080, 35.080],
  ["M9", 117.080, 41.080], ["M9", 117.080, 47.080], ["M9", 109.080, 35.080], ["M9", 109.080, 41.080],
  ["M9", 109.080, 47.080], ["M9", 125.080, 75.080], ["M9", 125.080, 81.080], ["M9", 125.080, 87.080],
  ["M9", 117.080, 75.080], ["M9", 117.080, 81.080], ["M9", 117.080, 87.080], ["M9", 109.080, 75.080],
  ["M9", 109.080, 81.080], ["M9", 109.080, 87.080], ["M9", 125.080, 115.080], ["M9", 125.080, 121.080],
  ["M9", 125.080, 127.080], ["M9", 117.080, 115.080], ["M9", 117.080, 121.080], ["M9", 117.080, 127.080],
  ["M9", 109.080, 115.080], ["M9", 109.080, 121.080], ["M9", 109.080, 127.080], ["M9", 125.080, 155.080],
  ["M9", 125.080, 161.080], ["M9", 125.080, 167.080], ["M9", 117.080, 155.080], ["M9", 117.080, 161.080],
  ["M9", 117.080, 167.080], ["M9", 109.080, 155.080], ["M9", 109.080, 161.080], ["M9", 109.080, 167.080],
]

# The two surviving mutants of release 2.3's sign-off mutant draw (run held-signoff-1) that hold
# a group's engine enable open: the operand stage's valid bit read as 1 in the enable, and the
# valid register itself loaded with 1. They change no port, and the mutants check drops the
# assertions that catch them, so they are planted here, where the bench runs with them.
[[fault]]
name = "operand_valid_held_in_engine_enable"
build = "sed -i \"s/engines_open <= segment_valid | group_valid | operand_valid | difference_valid | partial_valid;/engines_open <= segment_valid | group_valid | 1'b1 | difference_valid | partial_valid;/\" build/fast_resync/src/rtl/jnd_distribution.sv && grep -q \"group_valid | 1'b1 | difference_valid\" build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

[[fault]]
name = "operand_valid_loaded_with_one"
build = "sed -i \"s/operand_valid <= group_valid;/operand_valid <= 1'b1;/\" build/fast_resync/src/rtl/jnd_distribution.sv && grep -q \"operand_valid <= 1'b1;\" build/fast_resync/src/rtl/jnd_distribution.sv"
fails = "bench"

# release 2.2's ports and synchroniser, which take a header unasked and lose it in a reset, and read
# a stream two pictures behind as two ahead
[[fault]]
name = "release_2_2_picture_sync"
build = "patch -R -p1 -s -d build/fast_resync/src < fast_resync/picture_sync.patch"
fails = "bench"

# a port that takes a header like any other word
[[fault]]
name = "header_taken_unasked"
build = "sed -i 's/seen = in_valid \\& ~in_ready \\& (~in_data\\[WIDTH-1\\] | take_header);/seen = in_valid \\& ~in_ready;/' build/fast_resync/src/rtl/jnd_stream_slice.sv"
fails = "bench"
