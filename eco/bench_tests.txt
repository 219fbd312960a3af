+test=freeze
