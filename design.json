{
    "top": "tmo",
    "files": [
        "rtl/tmo_clkgate.v",
        "rtl/tmo_sync2.v",
        "rtl/tmo_rst_sync.v",
        "rtl/tmo_skid.v",
        "rtl/tmo_sram_hdr.v",
        "rtl/tmo_sram_pq.v",
        "rtl/tmo_sram_hist.v",
        "rtl/tmo_sram_curve.v",
        "rtl/tmo_sram_stage.v",
        "rtl/tmo_csa_tree.v",
        "rtl/tmo_booth_encode.v",
        "rtl/tmo_booth_rows.v",
        "rtl/tmo_booth_mul.v",
        "rtl/tmo_divider.v",
        "rtl/tmo_desc.v",
        "rtl/tmo_axi_rd.v",
        "rtl/tmo_hdr.v",
        "rtl/tmo_fetch.v",
        "rtl/tmo_lane.v",
        "rtl/tmo_merge.v",
        "rtl/tmo_csc.v",
        "rtl/tmo_pq_interp.v",
        "rtl/tmo_pq.v",
        "rtl/tmo_stats.v",
        "rtl/tmo_curve.v",
        "rtl/tmo_gain.v",
        "rtl/tmo_gamut_row.v",
        "rtl/tmo_gamut.v",
        "rtl/tmo_oetf_rom.v",
        "rtl/tmo_oetf_channel.v",
        "rtl/tmo_oetf.v",
        "rtl/tmo_pack.v",
        "rtl/tmo_axi_wr.v",
        "rtl/tmo_regs.v",
        "rtl/tmo_regport.v",
        "rtl/tmo.v"
    ],
    "inc": [],
    "clocks": [
        {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
        {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
    ],
    "reset": {"port": "rst_core_n", "active": "low", "sync": false},
    "more_resets": [
        {"port": "rst_reg_n", "active": "low", "sync": false}
    ],
    "bench": {
        "top": "tmo_tb",
        "files": [
            "tb/tmo_axi_memory.sv",
            "tb/tmo_desc_source.sv",
            "tb/tmo_reg_master.sv",
            "tb/tmo_tb.sv"
        ],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 20,
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=workload +case=workload",
            "+test=halfload +case=workload",
            "+test=idle +case=workload",
            "+test=stalls +case=basic +seed=7",
            "+test=tables +case=tables +next_case=matrix,booth_1,booth_2,booth_3,booth_4,booth_5",
            "+test=resets_core +case=basic +verilator+rand+reset+2 +verilator+seed+11",
            "+test=resets_reg +case=basic +verilator+rand+reset+2 +verilator+seed+12",
            "+test=resets_both +case=basic +verilator+rand+reset+2 +verilator+seed+13",
            "+test=errors +case=basic",
            "+test=wide +case=wide",
            "+test=samebin +case=samebin",
            "+test=flat +case=flat"
        ]
    },
    "spec": "doc/specification.rst",
    "model": "model/tmo_model.py",
    "macros": ["fakeram_256x64", "fakeram7_64x28", "fakeram7_256x32", "fakeram_256x128", "fakeregfile_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/tmo_func.sdc"]},
    "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
    "lineage": {"kind": "own", "documents": []}
}
