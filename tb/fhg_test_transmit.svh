// Transmit alignment tests
