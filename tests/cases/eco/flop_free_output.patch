# A load moved onto the QN net of a spare flop that no 'use' line names.
disconnect _26258_ B3
connect _26258_ B3 spare_g025_flop_scan_qn
