{
  "top": "ppu_l4",
  "files": [
    "rtl/ppu_clock_gate.sv",
    "rtl/ppu_reset_sync.sv",
    "rtl/ppu_sram_1p.sv",
    "rtl/ppu_sram_2p.sv",
    "rtl/ppu_prefix_adder.sv",
    "rtl/ppu_compressor_3to2.sv",
    "rtl/ppu_compressor_4to2.sv",
    "rtl/ppu_compressor_tree.sv",
    "rtl/ppu_booth_partial_products.sv",
    "rtl/ppu_multiply_round.sv",
    "rtl/ppu_vector_slice.sv",
    "rtl/ppu_energy_calc.sv",
    "rtl/ppu_ingest.sv",
    "rtl/ppu_ring.sv",
    "rtl/ppu_sequencer.sv",
    "rtl/ppu_basis.sv",
    "rtl/ppu_sample_path.sv",
    "rtl/ppu_energy.sv",
    "rtl/ppu_formatter.sv",
    "rtl/ppu_bist.sv",
    "rtl/ppu.sv",
    "rtl/ppu_l4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppu_tb",
    "files": [
      "tb/ppu_tb_pkg.sv",
      "tb/ppu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=discard",
      "+test=saturate",
      "+test=bist",
      "+test=reset",
      "+test=dropped",
      "+test=sets"
    ],
    "defines": {
      "PPU_TOP": "ppu_l4",
      "PPU_LANES": "4"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/ppu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of an Efficient MAC Unit for RSA Cryptoprocessors",
      "Design of an Optimal RSA Crypto-processor for Embedded Systems"
    ]
  }
}
