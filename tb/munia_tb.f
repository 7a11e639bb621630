+incdir+model
+incdir+tb
model/munia_model_pkg.sv
tb/afe_driver.sv
tb/framer_driver.sv
tb/spi_master.sv
tb/dd_receiver.sv
tb/munia_tb.sv
