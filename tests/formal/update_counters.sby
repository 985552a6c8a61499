[tasks]
count_prove count
count_cover count
interval_prove interval
interval_bmc interval
interval_cover interval

[options]
timeout 1200
count_prove: mode prove
count_prove: depth 2
count_cover: mode cover
count_cover: depth 4
interval_prove: mode prove
interval_prove: depth 2
interval_bmc: mode bmc
interval_bmc: depth 16
interval_cover: mode cover
interval_cover: depth 24

[engines]
smtbmc yices

[script]
count: read_slang -D COUNT --top update_sequencer fc_pkg.sv update_sequencer.sv update_counters.sv
interval: read_slang -D INTERVAL --top update_sequencer fc_pkg.sv update_sequencer.sv update_counters.sv
prep -top update_sequencer
chformal -remove t:$check a:src=*update_sequencer.sv:* %i

[files]
../../rtl/fc_pkg.sv
../../rtl/update_sequencer.sv
update_counters.sv
