{
  "top": "knn_top",
  "files": ["rtl/knn_clock_gate.v", "rtl/knn_clock_mux.v", "rtl/knn_sync.v", "rtl/knn_reset_sync.v", "rtl/knn_ring_ram.v", "rtl/knn_ring_ctrl.v", "rtl/knn_bank_arb.v", "rtl/knn_xbar.v", "rtl/knn_lane.v", "rtl/knn_sorter.v", "rtl/knn_engine.v", "rtl/knn_res_merge.v", "rtl/knn_mbist_engine.v", "rtl/knn_part.v",
            "rtl/knn_ingress.v", "rtl/knn_dispatch.v", "rtl/knn_collect.v", "rtl/knn_regs.v", "rtl/knn_mbist_ctrl.v", "rtl/knn_order_count.v", "rtl/knn_top.v"],
  "inc": [],
  "defines": {"KNN_ENGINES": "2"},
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
             {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "knn_tb", "files": ["tb/knn_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps", "defines": {"KNN_ENGINES": "2"},
            "plusargs": ["+test=workload", "+test=latency", "+test=occupancy", "+test=bist", "+test=resets", "+test=backpressure", "+test=burst", "+test=rows", "+test=edge", "+test=column", "+test=registers", "+test=sweeps"]},
  "spec": "doc/spec.rst",
  "model": "model/knn_model.py",
  "macros": ["fakeram_256x64", "knn_part"],
  "platform": "asap7",
  "flow": {"config": "flow/knn_top/config.mk", "sdc": ["constraints/knn_top.flow.sdc"]},
  "goal": {"figure": "bench_mqps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
