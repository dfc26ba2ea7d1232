bind cache hit_latency_check hit_check (
  .clock(clock),
  .rst_n(rst_n),
  .loaded(c0.valid),
  .loaded_txn(c0.txn),
  .admitted(c0.valid && admit),
  .admitted_txn(c0.txn),
  .response_loaded(entry_done),
  .response_header(rsp_single),
  .response_last(rsp_last),
  .response_txn(rsp_data[15:8])
);
