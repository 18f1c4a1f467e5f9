# Bad input for the pinout comparison: the committed table with spi_mosi and spi_miso swapped,
# which a fresh run from the database must not match.
s/``spi_mosi``/``spi_swap``/
s/``spi_miso``/``spi_mosi``/
s/``spi_swap``/``spi_miso``/
