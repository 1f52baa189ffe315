# expect: lane 2: port rx2_data[5] is not on the right_of_notch edge
place_pin -pin_name {rx2_data[5]} -layer Metal2 -location [list 1500.24 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]] -pin_size {0.30 1.00}
