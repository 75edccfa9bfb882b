// Lane drain and link reset tests
