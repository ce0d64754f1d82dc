{
  "top": "tdi",
  "files": [
    "rtl/tdi_clock_gate.sv",
    "rtl/tdi_reset_sync.sv",
    "rtl/tdi_replica.sv",
    "rtl/tdi_sram.sv",
    "rtl/tdi_cfg.sv",
    "rtl/tdi_bist.sv",
    "rtl/tdi_sdu.sv",
    "rtl/tdi_input.sv",
    "rtl/tdi_bmu.sv",
    "rtl/tdi_acs.sv",
    "rtl/tdi_traceback.sv",
    "rtl/tdi_survivor.sv",
    "rtl/tdi_bytes.sv",
    "rtl/tdi_deint.sv",
    "rtl/tdi.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.51, "target_ns": 8.51}],
  "reset": {"port": "rst_ni", "active": "low", "sync": false},
  "bench": {"top": "tdi_tb", "files": ["tb/tdi_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 36,
            "plusargs": ["+test=workload +gap=10",
                         "+test=peak +burst",
                         "+test=comb +burst",
                         "+test=noise +seed=7",
                         "+test=framing +gap=6",
                         "+test=cfg +gap=6",
                         "+test=bist +gap=6",
                         "+test=reset +gap=6",
                         "+test=enable +gap=6",
                         "+test=drift +seed=3"]},
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tdi_func.sdc"]},
  "goal": {"figure": "bench_clocks_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
