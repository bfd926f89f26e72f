{
    "top": "crw",
    "files": [
        "rtl/crw.v",
        "rtl/crw_in.v",
        "rtl/crw_fifo.v",
        "rtl/crw_span.v",
        "rtl/crw_lane.v",
        "rtl/crw_zstore.v",
        "rtl/crw_out.v",
        "rtl/crw_bist.v",
        "rtl/crw_ring.v",
        "rtl/crw_rf64x64.v",
        "rtl/crw_rf128x64.v",
        "rtl/crw_icg.v",
        "rtl/crw_sync.v"
    ],
    "inc": [],
    "clocks": [
        {"port": "gclk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
    ],
    "reset": {"port": "grst_n", "active": "low", "sync": true},
    "more_resets": [
        {"port": "ring_rst_n", "active": "low", "sync": true}
    ],
    "bench": {
        "top": "crw_tb",
        "files": ["tb/crw_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "plusargs": [
            "+test=workload",
            "+test=latency",
            "+test=stalls +seed=1",
            "+test=stalls +seed=2 +ring_period_ns=9.93",
            "+test=geometry",
            "+test=zcull",
            "+test=bist +macro_fault=g_bank[5].u_bank,g_bank[13].u_bank,slice[6].u_rf +macro_fault_bit=1 +macro_fault_value=0 +macro_fault_ns=15000",
            "+test=resets",
            "+test=cull",
            "+test=cull_ring",
            "+test=update_in_reset",
            "+test=bist_end_reset"
        ]
    },
    "spec": "doc/spec.rst",
    "model": "model/crw_model.py",
    "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
    "goal": {"figure": "bench_segments_per_cycle", "claimed": null},
    "lineage": {"kind": "own", "documents": []}
}
