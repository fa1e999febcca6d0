# A score input that no timed path leaves: test_mode is a constant in every mode
set score_input_ports {test_mode}
