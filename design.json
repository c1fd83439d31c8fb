{
  "top": "zealand_cde",
  "files": [
    "rtl/cde_pkg.sv",
    "rtl/cde_address_generator.sv",
    "rtl/cde_block_scale.sv",
    "rtl/cde_butterfly.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_complex_multiplier.sv",
    "rtl/cde_cordic.sv",
    "rtl/cde_core_link.sv",
    "rtl/cde_engine.sv",
    "rtl/cde_ingest.sv",
    "rtl/cde_pair_product.sv",
    "rtl/cde_peak_search.sv",
    "rtl/cde_phase_counters.sv",
    "rtl/cde_ratio_divider.sv",
    "rtl/cde_rescan_select.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_ring.sv",
    "rtl/cde_ring_link.sv",
    "rtl/cde_ring_node.sv",
    "rtl/cde_ring_registers.sv",
    "rtl/cde_score_store.sv",
    "rtl/cde_sequencer.sv",
    "rtl/cde_spectrum_store.sv",
    "rtl/cde_sram_bank.sv",
    "rtl/cde_sync_bit.sv",
    "rtl/cde_trial_accumulator.sv",
    "rtl/cde_twiddle_rom.sv",
    "rtl/cde_twiddle_table.sv",
    "rtl/zealand_cde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "zealand_cde_tb",
    "files": [
      "tb/zealand_cde_tb.sv",
      "tb/ring_controller.sv",
      "tb/sample_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=resets,core_reset_status,capture_reset,ring_reset_fields",
      "+test=accuracy",
      "+test=control",
      "+test=ratio",
      "+test=stalls",
      "+test=framing",
      "+test=fullscale",
      "+test=trials",
      "+test=edges",
      "+test=stale +sram_random=7",
      "+test=handshake"
    ],
    "seconds": 27,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cde.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
