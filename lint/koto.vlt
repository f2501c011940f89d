// ============================================================
// koto.vlt
// Lint waivers for the RTL and the cell models
// ============================================================

`verilator_config

// ------------------------------------------------------------
// Kit cell models
// ------------------------------------------------------------
// Read only for the cells that the clock wrappers instantiate. Their timing
// checks sit in specify blocks, which lint does not model.
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_AO_RVT_TT_201020.v"

// Latch table of the kit's own primitive, not procedural code
lint_off -rule BLKSEQ -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v" -lines 145

// Timing-check notifier and conditions of the kit's clock gate, used only
// by its specify block
lint_off -rule UNDRIVEN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v" -lines 935
lint_off -rule UNUSEDSIGNAL -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v" -lines 949

// One file holds many cells
lint_off -rule DECLFILENAME -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule DECLFILENAME -file "*/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
lint_off -rule DECLFILENAME -file "*/asap7sc7p5t_AO_RVT_TT_201020.v"

// ------------------------------------------------------------
// Timescale
// ------------------------------------------------------------
// Only the kit's cell models carry a timescale. The project's modules take
// the simulator's default, so the mix is intended.
lint_off -rule TIMESCALEMOD -file "rtl/*/*.sv" -lines 6
lint_off -rule TIMESCALEMOD -file "sim/fakeram_256x64.v" -lines 6

// ------------------------------------------------------------
// Package constants
// ------------------------------------------------------------
// Format and slab sizes kept beside the ones in use, so the package reads
// as the block format. Synthesis drops them.
lint_off -rule UNUSEDPARAM -file "rtl/common/koto_pkg.sv" -lines 12
lint_off -rule UNUSEDPARAM -file "rtl/common/koto_pkg.sv" -lines 14
lint_off -rule UNUSEDPARAM -file "rtl/common/koto_pkg.sv" -lines 18-22

// ------------------------------------------------------------
// Decoder status outputs
// ------------------------------------------------------------
// busy and out_last serve the decoder's unit bench. The lane runs its
// decoders in lockstep and takes the codeword index of decoder 0.
lint_off -rule PINCONNECTEMPTY -file "rtl/lane/koto_lane.sv" -lines 228
lint_off -rule PINCONNECTEMPTY -file "rtl/lane/koto_lane.sv" -lines 233

// ------------------------------------------------------------
// Inputs and bits left unread
// ------------------------------------------------------------
// The protection words are ignored, and the byte offset's low two bits
// and the write data bits outside any field read nothing.
lint_off -rule UNUSEDSIGNAL -file "rtl/top/koto_crd.sv" -lines 23
lint_off -rule UNUSEDSIGNAL -file "rtl/top/koto_crd.sv" -lines 34
lint_off -rule UNUSEDSIGNAL -file "rtl/top/koto_config.sv" -lines 14
lint_off -rule UNUSEDSIGNAL -file "rtl/top/koto_config.sv" -lines 24
lint_off -rule UNUSEDSIGNAL -file "rtl/top/koto_config.sv" -lines 53

// scan_in reaches the flops only through the chains that the layout
// stitches. The top's own chains are 0 to 7, and 8 to 39 pass to the lanes.
lint_off -rule UNUSEDSIGNAL -file "rtl/top/koto_crd.sv" -lines 80
lint_off -rule UNUSEDSIGNAL -file "rtl/lane/koto_lane.sv" -lines 38

// Decoders run in lockstep, so the lane reads valid and index of decoder 0
lint_off -rule UNUSEDSIGNAL -file "rtl/lane/koto_lane.sv" -lines 212-213

// Only the 33-bit window at the top of the shifted payload is decoded
lint_off -rule UNUSEDSIGNAL -file "rtl/lane/koto_decoder.sv" -lines 227

// ------------------------------------------------------------
// Reset copies
// ------------------------------------------------------------
// Each reset port feeds an asynchronous-assert synchronizer for the ready
// gating and capture registers, and a plain two-flop synchronizer for the
// synchronous logic. Both copies are intended.
lint_off -rule SYNCASYNCNET -file "rtl/top/koto_crd.sv" -lines 10-11
lint_off -rule SYNCASYNCNET -file "rtl/lane/koto_lane.sv" -lines 14
