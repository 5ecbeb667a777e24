# Anode partition, port drivers

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
